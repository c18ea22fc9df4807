# Pin placement by interface

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Find the outline and the notch's inner corner
# The corner lies at the right end of the top edge and the top end of the
# right edge of the L.
set die [$block getDieArea]
set left [$die xMin]
set bottom [$die yMin]
set right [$die xMax]
set top [$die yMax]
set notch_x $left
set notch_y $bottom
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
    set x [[$points get $i] getX]
    set y [[$points get $i] getY]
    if {$y == $top} {
        set notch_x [expr {max($notch_x, $x)}]
    }
    if {$x == $right} {
        set notch_y [expr {max($notch_y, $y)}]
    }
}
if {$notch_x == $right || $notch_y == $top} {
    utl::error FLW 911 "The outline is not an L with its top-right quarter removed."
}

# Return the ports whose names match any of the patterns, bits in order
proc ports_matching {block patterns} {
    set names {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

# Spread ports evenly along one edge, each pin centred on a routing track
# An edge is a fixed coordinate (at) and a span (from, to) along it, in
# database units, and inward names the side on which the die lies.
proc place_pin_row {block layer_name names at from to inward} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set width [$layer getWidth]
    set depth [expr {2 * int(ceil([$layer getArea] * $units * $units / $width / 2.0))}]
    set grid [$block findTrackGrid $layer]
    if {$inward eq "up" || $inward eq "down"} {
        lassign [$grid getGridPatternX 0] origin count step
        set size [list [expr {$width / $units}] [expr {$depth / $units}]]
    } else {
        lassign [$grid getGridPatternY 0] origin count step
        set size [list [expr {$depth / $units}] [expr {$width / $units}]]
    }
    set pitch [expr {double($to - $from) / [llength $names]}]
    if {$pitch < 2 * $step} {
        utl::error FLW 912 "[llength $names] pins do not fit between [expr {$from / $units}] and [expr {$to / $units}] um on $layer_name."
    }
    if {$inward eq "up" || $inward eq "right"} {
        set across [expr {$at + $depth / 2}]
    } else {
        set across [expr {$at - $depth / 2}]
    }
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $pitch}]
        set along [expr {$origin + round(($along - $origin) / double($step)) * $step}]
        if {$inward eq "up" || $inward eq "down"} {
            set location [list [expr {$along / $units}] [expr {$across / $units}]]
        } else {
            set location [list [expr {$across / $units}] [expr {$along / $units}]]
        }
        place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
        incr index
    }
}

# Pins on the vertical edges go on M4, on the horizontal edges on M5
set horizontal M4
set vertical M5
set margin [expr {round(0.5 * $units)}]

# Place each core's command and completion ports in its own band of the left edge, core 0 at the bottom
set band [expr {($top - $bottom) / 8}]
for {set core 0} {$core < 8} {incr core} {
    set names [list "core_cmd_valid\[$core\]" "core_cmd_ready\[$core\]"]
    for {set bit [expr {64 * $core}]} {$bit < 64 * ($core + 1)} {incr bit} {
        lappend names "core_cmd_data\[$bit\]"
    }
    lappend names "core_cpl_valid\[$core\]" "core_cpl_ready\[$core\]"
    for {set bit [expr {32 * $core}]} {$bit < 32 * ($core + 1)} {incr bit} {
        lappend names "core_cpl_data\[$bit\]"
    }
    set band_bottom [expr {$bottom + $core * $band}]
    place_pin_row $block $horizontal $names $left [expr {$band_bottom + $margin}] [expr {$band_bottom + $band - $margin}] right
}

# Place the AXI read master on the bottom edge, clk and rst_n in its middle
# The R channel lies nearest the SRAM column that its beats feed, and starts
# right of it.
set axi_start [expr {$left + round(58 * $units)}]
set clock_start [expr {($left + $right) / 2 - round(3 * $units)}]
set clock_end [expr {($left + $right) / 2 + round(3 * $units)}]
set axi_end [expr {$right - round(4 * $units)}]
place_pin_row $block $vertical [ports_matching $block {axi_r*}] $bottom $axi_start $clock_start up
place_pin_row $block $vertical {clk rst_n} $bottom $clock_start $clock_end up
place_pin_row $block $vertical [ports_matching $block {axi_ar*}] $bottom $clock_end $axi_end up

# Place the completion stream on the notch's horizontal edge, right of the reorder SRAMs
set stream_start [expr {$notch_x + round(40 * $units)}]
set stream_end [expr {$right - round(4 * $units)}]
place_pin_row $block $vertical [ports_matching $block {cpl_*}] $notch_y $stream_start $stream_end down

# Place the AHB-Lite slave on the notch's vertical edge, hclk and hresetn in its middle
set fabric [ports_matching $block {ahb_*}]
set fabric [linsert $fabric [expr {[llength $fabric] / 2}] hclk hresetn]
place_pin_row $block $horizontal $fabric $notch_x [expr {$notch_y + round(4 * $units)}] [expr {$top - round(4 * $units)}] left

# Place the scan ports on top of the vertical leg
set scan [concat scan_en [ports_matching $block {scan_in*}] [ports_matching $block {scan_out*}]]
place_pin_row $block $vertical $scan $top [expr {$left + round(4 * $units)}] [expr {$notch_x - round(4 * $units)}] down

# Fail on a port that no interface placed
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    utl::error FLW 913 "Ports without a place on the outline: $unplaced"
}
