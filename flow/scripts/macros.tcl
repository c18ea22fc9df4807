# SRAM placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Return the inner corner of an L whose top-right quarter is removed, in microns
# It lies at the right end of the top edge and the top end of the right edge.
proc inner_corner {polygon units} {
    set box [$polygon getEnclosingRect]
    set points [$polygon getPoints]
    set corner_x [$box xMin]
    set corner_y [$box yMin]
    for {set i 0} {$i < [$points size]} {incr i} {
        set x [[$points get $i] getX]
        set y [[$points get $i] getY]
        if {$y == [$box yMax]} {
            set corner_x [expr {max($corner_x, $x)}]
        }
        if {$x == [$box xMax]} {
            set corner_y [expr {max($corner_y, $y)}]
        }
    }
    if {$corner_x == [$box xMax] || $corner_y == [$box yMax]} {
        utl::error FLW 901 "The outline is not an L with its top-right quarter removed."
    }
    return [list [expr {double($corner_x) / $units}] [expr {double($corner_y) / $units}]]
}

# Find the outline, the core and the notch's inner corners
set die [$block getDieArea]
set left [expr {double([$die xMin]) / $units}]
set bottom [expr {double([$die yMin]) / $units}]
lassign [inner_corner [$block getDieAreaPolygon] $units] notch_x notch_y
lassign [inner_corner [$block getCoreAreaPolygon] $units] core_notch_x core_notch_y
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $units}]
set core_top [expr {double([$core yMax]) / $units}]

# Collect the SRAMs by their role
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {^g_core\\?\[(\d+)\\?\]\.u_prefetch\.} $name -> core_index]} {
        set prefetch($core_index) $name
    } elseif {[string match u_scoreboard.u_desc_low.* $name]} {
        set descriptor_low $name
    } elseif {[string match u_scoreboard.u_desc_high.* $name]} {
        set descriptor_high $name
    } elseif {[string match u_reorderer.u_bank0.* $name]} {
        set reorder_bank0 $name
    } elseif {[string match u_reorderer.u_bank1.* $name]} {
        set reorder_bank1 $name
    } else {
        utl::error FLW 902 "SRAM $name has no place in the floorplan."
    }
}
foreach role {descriptor_low descriptor_high reorder_bank0 reorder_bank1} {
    if {![info exists $role]} {
        utl::error FLW 903 "No SRAM found for $role."
    }
}
if {[array size prefetch] != 8} {
    utl::error FLW 904 "Found [array size prefetch] prefetch SRAMs instead of 8."
}

# Size of the SRAM, and the spacing of the floorplan
# Each pair of prefetch SRAMs takes two cores' port bands, a quarter of the
# left edge. The strip beside the notch's vertical edge holds the register
# file and the descriptor SRAMs' wrapper, and carries the wires that turn
# the notch's corner; the channel under its horizontal edge holds the
# reorderer's output registers. Run p4 overflowed in both at 5.5 um and with
# no channel.
set master [[$block findInst $prefetch(0)] getMaster]
set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]
set halo $::env(MACRO_ROWS_HALO_X)
set edge_channel 22.0
set notch_strip 11.5
set notch_channel 12.0
set leg_start 5.0
set pair_pitch [expr {(double([$die yMax]) / $units - $bottom) / 4}]
set pair_gap [expr {$pair_pitch - $height}]

# Place the prefetch SRAMs in back-to-back pairs along the left edge
# Pair k serves cores 2k and 2k+1 and is centred on their two port bands.
# The even core's SRAM faces left (R0) to the edge channel, the odd core's
# faces right (MY) to its logic beside the pair.
for {set pair 0} {$pair < 4} {incr pair} {
    set y [expr {$bottom + $pair * $pair_pitch + $pair_gap / 2}]
    place_macro -macro_name $prefetch([expr {2 * $pair}]) \
        -location [list [expr {$left + $edge_channel}] $y] -orientation R0
    place_macro -macro_name $prefetch([expr {2 * $pair + 1}]) \
        -location [list [expr {$left + $edge_channel + $width}] $y] -orientation MY
}

# Place the descriptor SRAMs above the scoreboard, in the vertical leg
# The low half faces left to the scoreboard's registration, the high half
# faces right to the strip beside the notch's vertical edge.
set descriptor_x [expr {$core_notch_x - $notch_strip - $halo - 2 * $width}]
set descriptor_y [expr {$core_notch_y + $leg_start}]
place_macro -macro_name $descriptor_low -location [list $descriptor_x $descriptor_y] -orientation R0
place_macro -macro_name $descriptor_high -location [list [expr {$descriptor_x + $width}] $descriptor_y] -orientation MY

# Place the reorder SRAMs under the notch's inner corner
# Bank 0 faces left to the intake, bank 1 faces right to the output
# registers on the notch's horizontal edge. A channel is left between the
# pair and that edge for the output registers and the wires that turn the
# corner: in run p4, with the pair against the edge, global routing
# overflowed in the strips between the SRAMs and the notch's two edges.
set reorder_x [expr {$notch_x + $halo}]
set reorder_y [expr {$core_notch_y - $halo - $height - $notch_channel}]
place_macro -macro_name $reorder_bank0 -location [list $reorder_x $reorder_y] -orientation R0
place_macro -macro_name $reorder_bank1 -location [list [expr {$reorder_x + $width}] $reorder_y] -orientation MY

# Fix every SRAM and give it its halo
set margin [expr {round($halo * $units)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    odb::dbBox_create $inst $margin $margin $margin $margin
    utl::info FLW 905 "[$inst getName] at ([expr {[$box xMin] / double($units)}], [expr {[$box yMin] / double($units)}]) [$inst getOrient]"
}

# Keep cells out of the channels between prefetch pairs and at their ends
# Wires from the edge channel to the odd cores' logic pass there. A gap
# wider than 20 um is room for logic rather than a channel. The blockages
# are soft, so that repair may still put buffers in them.
set column_left [expr {$left + $edge_channel - $halo}]
set column_right [expr {$left + $edge_channel + 2 * $width + $halo}]
set channel_bottom $core_bottom
for {set pair 0} {$pair <= 4} {incr pair} {
    if {$pair < 4} {
        set channel_top [expr {$bottom + $pair * $pair_pitch + $pair_gap / 2 - $halo}]
    } else {
        set channel_top $core_top
    }
    if {$channel_top - $channel_bottom < 20.0} {
        create_blockage -region [list $column_left $channel_bottom $column_right $channel_top] -soft
    }
    set channel_bottom [expr {$channel_top + $height + 2 * $halo}]
}
