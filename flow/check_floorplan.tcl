# Floorplan and scan rules on the placed design

# Targets from the specification
set utilization_target 53.0
set utilization_tolerance 2.0
set edge_channel_um 22.0
set chains_on_clk 16
set chains_on_hclk 1

set failures 0

# Report one rule and count it if it fails
proc rule {passed text} {
    global failures
    if {$passed} {
        puts "PASS  $text"
    } else {
        puts "FAIL  $text"
        incr failures
    }
}

# Read the flow's settings, as the flow's own make evaluates them
set settings [dict create]
set names {DIE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y}
set printed [exec make -s -f $::env(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk {*}[lmap name $names {string cat print- $name}] 2>@ stderr]
foreach line [split $printed "\n"] {
    if {[regexp {^(\w+): (.*)$} $line -> name value]} {
        dict set settings $name [string trim $value]
    }
}
proc flow_setting {name} {
    global settings
    if {![dict exists $settings $name]} {
        error "The flow does not set $name"
    }
    return [dict get $settings $name]
}

# Read the placed database
set database $::env(FLOORPLAN_DB)
puts "Checking $database"
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [expr {double([$block getDbUnitsPerMicron])}]

# Return the area of a polygon in square microns
proc polygon_area {polygon units} {
    set points [$polygon getPoints]
    set twice 0.0
    set count [$points size]
    for {set i 0} {$i < $count} {incr i} {
        set here [$points get $i]
        set next [$points get [expr {($i + 1) % $count}]]
        set twice [expr {$twice + double([$here getX]) * [$next getY] - double([$next getX]) * [$here getY]}]
    }
    return [expr {abs($twice) / 2 / $units / $units}]
}

# Outline
# The die is an L whose top-right quarter is removed. Its inner corner lies
# at the right end of the top edge and the top end of the right edge.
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
set l_shaped [expr {$notch_x > $left && $notch_x < $right && $notch_y > $bottom && $notch_y < $top}]
rule $l_shaped "outline is an L with its top-right quarter removed, inner corner at ([expr {$notch_x / $units}], [expr {$notch_y / $units}]) um"
set corners [dict create]
for {set i 0} {$i < [$points size]} {incr i} {
    dict set corners "[[$points get $i] getX] [[$points get $i] getY]" 1
}
set setting [dict create]
foreach {x y} [flow_setting DIE_AREA] {
    dict set setting "[expr {round($x * $units)}] [expr {round($y * $units)}]" 1
}
rule [expr {[lsort [dict keys $corners]] eq [lsort [dict keys $setting]]}] "the database's outline is the flow's DIE_AREA"

# Return 1 if a box lies in the notch, beyond the L
proc in_notch {box} {
    global notch_x notch_y
    return [expr {[$box xMax] > $notch_x && [$box yMax] > $notch_y}]
}

# Utilization over the L-shaped core
# Standard cells with taps and the SRAMs count, fill and decap do not.
set core_area [polygon_area [$block getCoreAreaPolygon] $units]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER" && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
puts [format "      core %.0f um2, standard cells %.0f um2, SRAMs %.0f um2" $core_area $cell_area $macro_area]
rule [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "utilization %.1f%% is within %.0f points of %.0f%%" $utilization $utilization_tolerance $utilization_target]

# Collect the SRAMs by role
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
rule [expr {[llength $macros] == 12}] "12 SRAMs, found [llength $macros]"
foreach inst $macros {
    if {[regexp {^g_core\\?\[(\d+)\\?\]\.u_prefetch\.} [$inst getName] -> core]} {
        set prefetch($core) $inst
    }
}

# SRAM placement, orientation and halo
# No SRAM turns by 90 degrees, since its pins are on M4. The even core's
# prefetch SRAM faces left (R0) and the odd core's right (MY), back to back.
set grid [$tech getManufacturingGrid]
set halo_um [flow_setting MACRO_ROWS_HALO_X]
rule [expr {[flow_setting MACRO_ROWS_HALO_Y] == $halo_um}] "rows keep $halo_um um from the SRAMs on every side"
set halo [expr {round($halo_um * $units)}]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set halo_box [$inst getHalo]
    rule [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed"
    rule [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}] "$name lies on the manufacturing grid"
    rule [expr {$orient in {R0 MY MX R180}}] "$name is not turned by 90 degrees ($orient)"
    rule [expr {![in_notch $box]}] "$name lies outside the notch"
    rule [expr {[$box xMin] >= $left && [$box yMin] >= $bottom && [$box xMax] <= $right && [$box yMax] <= $top}] "$name lies inside the die"
    rule [expr {$halo_box ne "NULL" && [$halo_box xMin] == $halo && [$halo_box yMin] == $halo && [$halo_box xMax] == $halo && [$halo_box yMax] == $halo}] \
        "$name has a $halo_um um halo"
    if {[regexp {^g_core\\?\[(\d+)\\?\]\.u_prefetch\.} $name -> core]} {
        set band [expr {($top - $bottom) / 8}]
        set pair_bottom [expr {$bottom + ($core / 2) * 2 * $band}]
        set inside_bands [expr {[$box yMin] >= $pair_bottom && [$box yMax] <= $pair_bottom + 2 * $band}]
        if {$core % 2 == 0} {
            rule [expr {$orient eq "R0" && abs([$box xMin] - $left - $edge_channel_um * $units) < $grid + 1 && $inside_bands}] \
                "$name faces left (R0) $edge_channel_um um from the left edge, beside its cores' bands"
        } else {
            set partner_right [[$prefetch([expr {$core - 1}]) getBBox] xMax]
            rule [expr {$orient eq "MY" && [$box xMin] == $partner_right && $inside_bands}] \
                "$name faces right (MY), back to back with core [expr {$core - 1}]'s SRAM"
        }
    } elseif {[string match u_scoreboard.u_desc_* $name]} {
        rule [expr {[$box yMin] >= $notch_y - 2 * $halo && [$box xMax] <= $notch_x}] "$name lies in the vertical leg, above the scoreboard"
    } elseif {[string match u_reorderer.u_bank* $name]} {
        rule [expr {[$box yMax] <= $notch_y && [$box xMin] >= $notch_x && [$box xMin] - $notch_x < 40 * $units}] \
            "$name lies under the notch's inner corner"
    } else {
        rule 0 "$name has a role in the floorplan"
    }
}

# Keep-outs
# No SRAM overlaps another, and no standard cell lies in an SRAM's halo.
foreach inst $macros {
    set box [$inst getBBox]
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            rule 0 "[$inst getName] overlaps [$other getName]"
        }
    }
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] && [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
            incr intruders
            if {$intruders <= 5} {
                puts "      [$inst getName] lies in the halo of [$macro getName]"
            }
        }
    }
}
rule [expr {$intruders == 0}] "no standard cell in an SRAM's halo ($intruders found)"

# Supply vias on the rails beside each SRAM
# The rows above and below an SRAM carry their M1 and M2 rails over its
# width, and every rail there must take M2 to M5 via stacks from the core
# grid's straps at their pitch (5.4 um in flow/scripts/pdn.tcl): the widest
# run of a rail over the SRAM's width without a via, ends included, stays
# within one pitch and a half. A rail fed from beyond the SRAM's ends alone
# drops too far at full load.
set strap_pitch_um 5.4
proc rail_via_xs {block y x0 x1} {
    set xs {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} continue
                set via [$shape getBlockVia]
                if {$via eq "NULL"} {
                    set via [$shape getTechVia]
                }
                if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M2"} continue
                if {[$shape yMin] > $y || [$shape yMax] < $y} continue
                set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                if {$x >= $x0 && $x <= $x1} {
                    lappend xs $x
                }
            }
        }
    }
    return [lsort -integer $xs]
}
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set above {}
    set below {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] <= $x0 || [$row_box xMin] >= $x1} continue
        if {[$row_box yMin] >= [$box yMax]} {
            lappend above [$row_box yMin]
        }
        if {[$row_box yMax] <= [$box yMin]} {
            lappend below [$row_box yMax]
        }
    }
    set rails {}
    if {[llength $above]} {
        set row_bottom [tcl::mathfunc::min {*}$above]
        lappend rails $row_bottom [expr {$row_bottom + [[[lindex [$block getRows] 0] getSite] getHeight]}]
    }
    if {[llength $below]} {
        set row_top [tcl::mathfunc::max {*}$below]
        lappend rails $row_top [expr {$row_top - [[[lindex [$block getRows] 0] getSite] getHeight]}]
    }
    rule [expr {[llength $rails] == 4}] "[$inst getName] has rows above and below it"
    foreach y $rails {
        set xs [rail_via_xs $block $y $x0 $x1]
        set widest 0
        set last $x0
        foreach x [concat $xs [list $x1]] {
            set widest [expr {max($widest, $x - $last)}]
            set last $x
        }
        rule [expr {$widest <= 1.5 * $strap_pitch_um * $units}] \
            "the rail at [format %.3f [expr {$y / $units}]] um beside [$inst getName] takes [llength $xs] M2 vias over its width, at most [format %.2f [expr {$widest / $units}]] um apart"
    }
}

# Soft blockages in the channels between SRAMs
# Each gap under 20 um between vertically neighbouring SRAMs must be covered.
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend soft [$blockage getBBox]
    }
}
set channels 0
foreach inst $macros {
    set box [$inst getBBox]
    foreach other $macros {
        set other_box [$other getBBox]
        set gap [expr {[$other_box yMin] - [$box yMax] - 2 * $halo}]
        if {[$other_box yMin] <= [$box yMax] || $gap >= 20 * $units || [$other_box xMin] != [$box xMin]} continue
        incr channels
        set covered 0
        foreach blockage $soft {
            if {[$blockage xMin] <= [$box xMin] && [$blockage xMax] >= [$box xMax] && [$blockage yMin] <= [$box yMax] + $halo && [$blockage yMax] >= [$other_box yMin] - $halo} {
                set covered 1
            }
        }
        rule $covered "a soft blockage fills the channel between [$inst getName] and [$other getName]"
    }
}
puts "      $channels channels between SRAMs"

# Pin sides by interface
# Each port's pin lies on its interface's edge: the core ports on the left,
# core c in band c from the bottom, AXI, clk and rst_n at the bottom, the
# completion stream and the AHB-Lite slave on the notch's horizontal and
# vertical edges, scan on top of the vertical leg. A copy of the placed
# design with cpl_valid moved to the left edge fails here.
proc pin_edge {bterm} {
    global left bottom right top notch_x notch_y
    set pins [$bterm getBPins]
    if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
        return unplaced
    }
    set box [[lindex $pins 0] getBBox]
    if {[$box xMin] == $left} { return left }
    if {[$box yMin] == $bottom} { return bottom }
    if {[$box yMax] == $top && [$box xMax] <= $notch_x} { return top }
    if {[$box yMax] == $notch_y && [$box xMin] >= $notch_x} { return notch_horizontal }
    if {[$box xMax] == $notch_x && [$box yMin] >= $notch_y} { return notch_vertical }
    return inside
}
set band [expr {($top - $bottom) / 8}]
set misplaced 0
set signal_layers {}
set low [[$tech findLayer [flow_setting MIN_ROUTING_LAYER]] getRoutingLevel]
set high [[$tech findLayer [flow_setting MAX_ROUTING_LAYER]] getRoutingLevel]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set edge [pin_edge $bterm]
    if {[regexp {^core_(cmd|cpl)_(valid|ready|data)\[(\d+)\]$} $name -> port kind bit]} {
        set core [expr {$kind ne "data" ? $bit : ($port eq "cmd" ? $bit / 64 : $bit / 32)}]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set expected left
        if {$edge eq "left" && ([$box yMin] < $bottom + $core * $band || [$box yMax] > $bottom + ($core + 1) * $band)} {
            set edge "left, outside core $core's band"
        }
    } elseif {[string match axi_* $name] || $name in {clk rst_n}} {
        set expected bottom
    } elseif {[string match cpl_* $name]} {
        set expected notch_horizontal
    } elseif {[string match ahb_* $name] || $name in {hclk hresetn}} {
        set expected notch_vertical
    } elseif {[string match scan_* $name]} {
        set expected top
    } else {
        set expected "no interface"
    }
    if {$edge ne $expected} {
        incr misplaced
        puts "      $name lies on $edge, expected $expected"
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level < $low || $level > $high} {
                lappend signal_layers "$name on [[$box getTechLayer] getName]"
            }
        }
    }
}
rule [expr {$misplaced == 0}] "every port lies on its interface's edge ($misplaced misplaced)"

# Routing layers
# Signals and pins stay at or below M7 (M1 only for pin access), and the
# supply mesh lies on M8 and M9, with nothing of the grid in the notch.
rule [expr {[flow_setting MIN_ROUTING_LAYER] eq "M2" && [flow_setting MAX_ROUTING_LAYER] eq "M7"}] \
    "the flow routes signals on [flow_setting MIN_ROUTING_LAYER] to [flow_setting MAX_ROUTING_LAYER]"
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    set step [$decoder next]
    while {$step != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $high} {
            lappend signal_layers "[$net getName] on [$layer getName]"
            break
        }
        set step [$decoder next]
    }
}
rule [expr {[llength $signal_layers] == 0}] "signal wires lie at or below M7 and pins on M2 to M7 ([llength $signal_layers] outside: [lrange $signal_layers 0 4])"
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    set mesh {}
    set in_notch 0
    if {$net ne "NULL"} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[in_notch $box]} {
                    incr in_notch
                }
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                set horizontal [expr {[$box getDX] > [$box getDY]}]
                if {($layer eq "M8" && $horizontal) || ($layer eq "M9" && !$horizontal)} {
                    dict incr mesh $layer
                }
            }
        }
    }
    rule [expr {[dict exists $mesh M8] && [dict exists $mesh M9]}] "$supply has its mesh on M8 (horizontal) and M9 (vertical): $mesh"
    rule [expr {$in_notch == 0}] "$supply has no grid in the notch ($in_notch shapes)"
}

# Supplies
# Every supply pin of every cell and SRAM is on the supply net of its kind,
# and each supply net reaches every instance through the grid. A copy of
# the placed design with one cell's VDD pin disconnected fails here.
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [$iterm getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$kind eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
rule [expr {[llength $unconnected] == 0}] "every supply pin is on VDD or VSS by its kind ([llength $unconnected] not: [lrange $unconnected 0 4])"
foreach supply {VDD VSS} {
    set grid_failed [catch {check_power_grid -net $supply} message]
    rule [expr {!$grid_failed}] "$supply passes the power grid check [expr {$grid_failed ? "($message)" : ""}]"
}

# Scan chains
# Trace each chain from scan_in to scan_out through buffers and inverters,
# and the clock of each flop back to its port through gates and buffers.
proc passes_through {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set gate [$driver getInst]
        if {[string match ICG* [[$gate getMaster] getName]]} {
            set net [[$gate findITerm CLK] getNet]
        } elseif {[passes_through $gate]} {
            set net [[$gate findITerm A] getNet]
        } else {
            break
        }
    }
    return none
}

# Return the scan inputs and output ports that a net reaches through buffers
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[passes_through $inst]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

set on_chain [dict create]
set chains [expr {$chains_on_clk + $chains_on_hclk}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set expected_clock [expr {$chain < $chains_on_clk ? "clk" : "hclk"}]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set loads [expr {$bterm eq "NULL" || [$bterm getNet] eq "NULL" ? {} : [scan_loads [$bterm getNet]]}]
    set length 0
    set clocks {}
    set problem ""
    while {$problem eq ""} {
        if {[llength $loads] != 1} {
            set problem "reaches [llength $loads] scan inputs or ports after $length flops"
            break
        }
        set next [lindex $loads 0]
        if {$next eq "scan_out\[$chain\]"} break
        if {[string match scan_out* $next]} {
            set problem "ends on $next"
            break
        }
        if {[dict exists $on_chain $next]} {
            set problem "meets [$next getName] twice"
            break
        }
        dict set on_chain $next $chain
        incr length
        if {[string match *.meta_q* [$next getName]]} {
            set problem "holds synchronizer first stage [$next getName]"
        }
        dict set clocks [clock_port $next] 1
        set loads [scan_loads [[$next findITerm QN] getNet]]
    }
    if {$problem eq "" && [dict keys $clocks] ne $expected_clock} {
        set problem "runs on clocks [dict keys $clocks]"
    }
    rule [expr {$problem eq "" && $length > 0}] "chain $chain: $length flops on $expected_clock [expr {$problem eq "" ? "" : "but $problem"}]"
}

# Every flop but the synchronizers' first stages is a scan flop on a chain,
# with its scan enable on scan_en
set unscanned {}
set enable_net [[$block findBTerm scan_en] getNet]
set enable_nets [dict create $enable_net 1]
set pending [list $enable_net]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [passes_through $inst]} {
            set out [[$inst findITerm Y] getNet]
            dict set enable_nets $out 1
            lappend pending $out
        }
    }
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|ASYNC)} $master]} continue
    if {[string match *.meta_q* [$inst getName]]} continue
    if {![string match SDFH* $master] || ![dict exists $on_chain $inst] || ![dict exists $enable_nets [[$inst findITerm SE] getNet]]} {
        lappend unscanned [$inst getName]
    }
}
rule [expr {[llength $unscanned] == 0}] "every flop but the synchronizers' first stages is on a chain with its enable on scan_en ([llength $unscanned] not: [lrange $unscanned 0 4])"
puts "      [dict size $on_chain] scan flops on $chains chains"

# Verdict
if {$failures} {
    puts "FLOORPLAN CHECK FAILED: $failures rules broken"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
