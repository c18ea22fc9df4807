# Utilization over the L-shaped core

# Utilization that the specification plans at RTL freeze. It states no limit
# for the final layout, so the figure is reported against it and not judged.
set planned_pct 53.0

proc fail {text} {
    puts "UTILIZATION CHECK FAILED: $text"
    exit 1
}

if {![info exists ::env(UTILIZATION_DB)]} {
    fail "UTILIZATION_DB names no database"
}
set database $::env(UTILIZATION_DB)
if {![file readable $database]} {
    fail "$database is missing"
}
puts "Measuring utilization of $database"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$database holds no design"
}
set units [expr {double([$block getDbUnitsPerMicron])}]

# Read the core's outline
# The database builds the core polygon from its rows, so it holds a vertex at
# every row boundary. Drop repeated vertices and those that lie on a straight
# edge.
set points [[$block getCoreAreaPolygon] getPoints]
set xs {}
set ys {}
for {set i 0} {$i < [$points size]} {incr i} {
    lappend xs [[$points get $i] getX]
    lappend ys [[$points get $i] getY]
}
set changed 1
while {$changed && [llength $xs] > 2} {
    set changed 0
    set count [llength $xs]
    for {set i 0} {$i < $count} {incr i} {
        set before [expr {($i + $count - 1) % $count}]
        set after [expr {($i + 1) % $count}]
        set x [lindex $xs $i]
        set y [lindex $ys $i]
        set on_vertical [expr {[lindex $xs $before] == $x && [lindex $xs $after] == $x}]
        set on_horizontal [expr {[lindex $ys $before] == $y && [lindex $ys $after] == $y}]
        set repeated [expr {[lindex $xs $after] == $x && [lindex $ys $after] == $y}]
        if {$on_vertical || $on_horizontal || $repeated} {
            set xs [lreplace $xs $i $i]
            set ys [lreplace $ys $i $i]
            set changed 1
            break
        }
    }
}
set count [llength $xs]
puts "      core outline: [lmap x $xs y $ys {format (%.3f,%.3f) [expr {$x / $units}] [expr {$y / $units}]}] um"

# Check that the core is the bounding rectangle less its top-right corner
# Every edge runs along x or y, and exactly one vertex lies inside the
# bounding box: the notch's inner corner, which shares its x with a vertex on
# the top edge and its y with one on the right edge.
if {$count != 6} {
    fail "the core has $count vertices, not the six of an L"
}
set left [tcl::mathfunc::min {*}$xs]
set right [tcl::mathfunc::max {*}$xs]
set bottom [tcl::mathfunc::min {*}$ys]
set top [tcl::mathfunc::max {*}$ys]
set inner {}
for {set i 0} {$i < $count} {incr i} {
    set j [expr {($i + 1) % $count}]
    if {[lindex $xs $i] != [lindex $xs $j] && [lindex $ys $i] != [lindex $ys $j]} {
        fail "the core's edge from vertex $i to $j is not along x or y"
    }
    set x [lindex $xs $i]
    set y [lindex $ys $i]
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
        lappend inner $i
    }
}
if {[llength $inner] != 1} {
    fail "the core has [llength $inner] vertices inside its bounding box, an L has one"
}
set notch_x [lindex $xs $inner]
set notch_y [lindex $ys $inner]
set on_top 0
set on_right 0
for {set i 0} {$i < $count} {incr i} {
    if {[lindex $xs $i] == $notch_x && [lindex $ys $i] == $top} {
        set on_top 1
    }
    if {[lindex $ys $i] == $notch_y && [lindex $xs $i] == $right} {
        set on_right 1
    }
}
if {!$on_top || !$on_right} {
    fail "the core's notch is not at its top-right corner"
}

# Area of the L, from its vertices
set twice 0.0
for {set i 0} {$i < $count} {incr i} {
    set j [expr {($i + 1) % $count}]
    set twice [expr {$twice + double([lindex $xs $i]) * [lindex $ys $j] - double([lindex $xs $j]) * [lindex $ys $i]}]
}
set core_area [expr {abs($twice) / 2 / $units / $units}]
set box_area [expr {double($right - $left) * ($top - $bottom) / $units / $units}]
set notch_area [expr {double($right - $notch_x) * ($top - $notch_y) / $units / $units}]
if {abs($box_area - $notch_area - $core_area) > 0.01} {
    fail [format "the L's area %.2f um2 is not its bounding box %.2f um2 less the notch %.2f um2" $core_area $box_area $notch_area]
}

# Sum the cell area
# Standard cells count with taps and ties, fill and decap do not, and the
# SRAMs count whole, as the specification defines utilization.
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set fill_area 0.0
set unplaced {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
        set fill_area [expr {$fill_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {[string match CORE* [$master getType]]} {
        set cell_area [expr {$cell_area + $area}]
    } else {
        fail "[$inst getName] is of class [$master getType], neither a standard cell nor a macro"
    }
}
if {[llength $unplaced]} {
    fail "[llength $unplaced] instances are not placed, so this is no layout: [lrange $unplaced 0 4]"
}
if {$macro_area == 0.0 || $cell_area == 0.0} {
    fail "the design has no macros or no standard cells"
}

# Report the figure
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
puts [format "%-28s %12s" item um2]
puts [format "%-28s %12.1f" "L-shaped core" $core_area]
puts [format "%-28s %12.1f" "  bounding box" $box_area]
puts [format "%-28s %12.1f" "  notch" $notch_area]
puts [format "%-28s %12.1f" "standard cells" $cell_area]
puts [format "%-28s %12.1f" "taps" $tap_area]
puts [format "%-28s %12.1f" "SRAMs" $macro_area]
puts [format "%-28s %12.1f" "fill and decap, not counted" $fill_area]
puts [format "FIGURE utilization_pct %.2f" $utilization]
puts [format "UTILIZATION CHECK PASSED: %.2f%% over the L-shaped core, %+.2f points from the planned %.0f%%" \
    $utilization [expr {$utilization - $planned_pct}] $planned_pct]
