# Register clock pins that the port budgets count from

set start [clock seconds]
proc step {text} {
    puts [format "Clock reference %4d s: %s" [expr {[clock seconds] - $::start}] $text]
}
source flow/views/libraries.tcl

# Read the database with SS, TT and FF at once
# The project's constraints pick, for each clock, the register clock pin
# nearest the mean arrival at every corner that the session holds.
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
    foreach library [corner_libraries $corner] {
        read_liberty -corner $corner $library
    }
}
read_db $::env(VIEWS_DB)
step "read $::env(VIEWS_DB) at [join $corners {, }]"
read_spef $::env(VIEWS_SPEF)
step "read $::env(VIEWS_SPEF)"

# Read the mode's constraints as sign-off reads them on the routed block
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(VIEWS_MODE)
foreach sdc $::env(VIEWS_SDC) {
    source $sdc
}
step "read $::env(VIEWS_SDC) in the $::env(VIEWS_MODE) mode"

# Write each clock's chosen pin, its arrival and the mean at each corner
set chosen [array names ::clock_arrival::chosen]
if {[llength $chosen] == 0} {
    error "the constraints chose no register clock pin"
}
set file [open $::env(VIEWS_REFERENCES) w]
foreach key [lsort $chosen] {
    lassign [split $key ,] clock name
    puts $file "reference $clock $name"
    set pin $::clock_arrival::chosen($key)
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set means [lindex [::clock_arrival::measure $clock] 2]
    foreach corner $corners {
        set arrival [expr {[dict get $rising $clock $corner] * 1e12}]
        set mean [expr {[dict get $means $corner] * 1e12}]
        puts $file [format "arrival %s at %s: pin %.1f, mean %.1f" $clock $corner $arrival $mean]
        step [format "%s at %s: %s arrives at %.1f ps, mean %.1f ps" $clock $corner $name $arrival $mean]
    }
}
close $file
step "wrote $::env(VIEWS_REFERENCES)"
