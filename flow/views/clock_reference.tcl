# Register clock arrivals at one corner, for the pins that the port
# budgets count from

set start [clock seconds]
proc step {text} {
    puts [format "Clock reference %4d s: %s" [expr {[clock seconds] - $::start}] $text]
}
source flow/views/libraries.tcl

# Read the database at this corner alone
# With SS, TT and FF in one session the clock arrivals mixed the corners:
# on run p32's final database such a session read the clk mean in the
# function mode at 467.2 ps at TT and 371.4 ps at FF, where a session of
# TT alone read 470.5 ps and the clock insertion check, one corner a
# session, 470.5 and 377.7 ps.
set corner $::env(VIEWS_CORNER)
foreach library [corner_libraries $corner] {
    read_liberty $library
}
read_db $::env(VIEWS_DB)
step "read $::env(VIEWS_DB) at $corner"
read_spef $::env(VIEWS_SPEF)
step "read $::env(VIEWS_SPEF)"

# Read the mode's constraints as sign-off reads them on the routed block
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(VIEWS_MODE)
foreach sdc $::env(VIEWS_SDC) {
    source $sdc
}
step "read $::env(VIEWS_SDC) in the $::env(VIEWS_MODE) mode"

# Write, for each clock that the constraints count a budget from, its mean
# arrival and the rising arrival at every register clock pin that it
# reaches upright, in seconds
set clocks {}
foreach key [array names ::clock_arrival::chosen] {
    lappend clocks [lindex [split $key ,] 0]
}
set clocks [lsort -unique $clocks]
if {[llength $clocks] == 0} {
    error "the constraints chose no register clock pin"
}
set file [open $::env(VIEWS_ARRIVALS) w]
puts $file "corner $corner"
foreach clock $clocks {
    lassign [::clock_arrival::measure $clock] name pins means
    if {[dict size $means] != 1} {
        error "$clock: [dict size $means] corners in the session, one expected"
    }
    set mean [lindex [dict values $means] 0]
    puts $file "mean $name $mean"
    set count 0
    dict for {pin corners} $pins {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name]} {
            continue
        }
        puts $file "pin $name [lindex [dict values [dict get $rising $name]] 0] [sta::get_full_name $pin]"
        incr count
    }
    step [format "%s at %s: mean %.1f ps over %d registers reached upright" $name $corner [expr {$mean * 1e12}] $count]
}
close $file
step "wrote $::env(VIEWS_ARRIVALS)"
