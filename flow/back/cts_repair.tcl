# Clock tree completion and timing repair

# Bring the tree's buffers back beside their loads
# The tree builder places buffers over SRAMs and in the notch, and the
# legalization after it moves them to the edges of those: on run p11's
# routed database 192 clock nets had their driver more than 25 um from the
# mean place of their loads, up to 88.5 um, and the wires from those
# buffers put clock slew over 60 ps on 233 scoreboard clock pins. Each tree
# buffer that lies more than 25 um from the mean place of its loads goes
# there, and detailed placement finds it the nearest free site.
proc clock_buffer_spread {block} {
    set units [$block getDbUnitsPerMicron]
    set far [list]
    set worst 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} {
            continue
        }
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        if {$output eq "" || [$output getNet] eq "NULL"} {
            continue
        }
        set sum_x 0
        set sum_y 0
        set loads 0
        foreach iterm [[$output getNet] getITerms] {
            if {$iterm eq $output} {
                continue
            }
            set box [[$iterm getInst] getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr loads
        }
        if {$loads == 0} {
            continue
        }
        set box [$inst getBBox]
        set mean_x [expr {$sum_x / $loads}]
        set mean_y [expr {$sum_y / $loads}]
        set distance [expr {(abs($mean_x - ([$box xMin] + [$box xMax]) / 2) \
            + abs($mean_y - ([$box yMin] + [$box yMax]) / 2)) / double($units)}]
        if {$distance > $worst} {
            set worst $distance
        }
        if {$distance > 25} {
            lappend far $inst [expr {$mean_x - [$box getDX] / 2}] [expr {$mean_y - [$box getDY] / 2}]
        }
    }
    return [list $far $worst]
}
set block [ord::get_db_block]
lassign [clock_buffer_spread $block] far worst
foreach {inst x y} $far {
    $inst setLocation $x $y
}
puts [format "Clock buffers more than 25 um from their loads: %d, the farthest %.1f um; moved beside them" \
    [expr {[llength $far] / 3}] $worst]
detailed_placement
lassign [clock_buffer_spread $block] far worst
puts [format "After legalization: %d more than 25 um from their loads, the farthest %.1f um" \
    [expr {[llength $far] / 3}] $worst]

# Hang each SRAM clock pin on its wrapper's tree, behind a buffer of its own
# Of the leaf nets that clock the wrapper's input registers, the one whose
# buffer lies nearest the macro's clock pin clocks the macro, through a
# BUFx12 beside the pin; the balancing after this treats that buffer as a
# leaf, so the macro arrives with its wrapper's registers and the macro's
# input hold check sees almost no skew. The leaf with the most wrapper
# registers (the first choice) could lie 40 um away, and its wire put
# 220 ps on the macro's clock at the fast corner. In run p16 the pins hung
# on the nearest leaf directly, after the balancing: both reorder bank
# SRAMs came onto a leaf 59.4 and 26.0 um from their pins, and two
# registers on it read 86.7 ps of clock slew at TT (limit 60).
set block [ord::get_db_block]
set wrapper_leaves [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set cut [string first ".u_sram." $name]
    if {$cut < 0} {
        set cut [string first ".u_desc_" $name]
    }
    if {$cut < 0} {
        set cut [string first ".u_bank" $name]
    }
    if {$cut < 0 || ![[$inst getMaster] isSequential]} {
        continue
    }
    set wrapper [string range $name 0 [string first "." $name [expr {$cut + 1}]]]
    foreach pin [$inst getITerms] {
        if {[$pin isClocked] && [$pin getNet] ne "NULL"} {
            dict set wrapper_leaves $wrapper [[$pin getNet] getName] 1
        }
    }
}
foreach {macro_name old_net} $::sram_clock_nets {
    set wrapper [string range $macro_name 0 end-[string length "u_macro"]]
    if {![dict exists $wrapper_leaves $wrapper]} {
        error "no wrapper register clock found for $macro_name"
    }
    set macro [$block findInst $macro_name]
    set clock_pin [$macro findITerm clk]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    if {!$found} {
        error "$macro_name/clk has no location"
    }
    set best_net ""
    set best_distance 0
    foreach net_name [dict keys [dict get $wrapper_leaves $wrapper]] {
        set driver [[$block findNet $net_name] getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
        if {$best_net eq "" || $distance < $best_distance} {
            set best_net $net_name
            set best_distance $distance
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkmacro_[$macro getId]]
    set output [odb::dbNet_create $block clkmacro_net_[$macro getId]]
    $output setSigType CLOCK
    # The buffer hangs beside the leaf's buffer, on the net that drives it,
    # so that it arrives no later than the leaf and the balancing can give
    # it a chain; on the leaf itself, the wire to a far macro made it the
    # latest group and raised the target by 18.5 ps (first start of run p17)
    set source [$block findNet $best_net]
    set leaf_input [[[$source getFirstOutput] getInst] findITerm A]
    if {$leaf_input ne "NULL" && [$leaf_input getNet] ne "NULL"} {
        set source [$leaf_input getNet]
    }
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    $clock_pin connect $output
    puts [format "SRAM %s clocked by %s, its buffer %.1f um from the pin (was %s)" \
        $macro_name $best_net [expr {$best_distance / double([$block getDbUnitsPerMicron])}] $old_net]
}

detailed_placement

# Move the registers far from their leaf to a nearer leaf of their branch,
# hang those still far behind buffers of their own, split the slow leaves
# and balance the tree (flow/back/clock_balance.tcl), with the SRAMs' clock
# buffers in it
set_propagated_clock [all_clocks]
source flow/back/clock_balance.tcl
foreach port {clk hclk} {
    clock_balance::reattach_far $block $port 30.0
    clock_balance::hang_far $block $port 45.0 12.0
    clock_balance::split_leaves $block $port 50.0 12.0
}
detailed_placement
foreach port {clk hclk} {
    clock_balance::run $block $port
}

# Read the constraints again with the tree built
# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC_FILES) {
    source $sdc
}

# Leave the scan enable's hold to the tester
# The enable carries input delays on both clocks, so the timer held every
# flop's SE pin to the other clock's arrival too and asked for 29,801 hold
# repairs. Sign-off holds the enable constant in both modes, and it changes
# only while the clocks are stopped, so the flow repairs no path from it.
set_false_path -hold -from [get_ports scan_en]
estimate_parasitics -placement

# Buffer the scan ports that meet a flop or logic directly
source flow/back/port_buffers.tcl
buffer_scan_ports $block
estimate_parasitics -placement

# Repair setup and hold at both corners, then legalize, with the port
# registers' larger hold margin
source flow/back/hold_margin.tcl
source flow/back/port_hold.tcl
port_hold_set
repair_timing_helper
port_hold_unset
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Connect the supply pins of the tree's and repair's cells
global_connect

# Report the tree and the worst paths
set report $::env(REPORTS_DIR)/4_cts_repair.rpt
report_clock_skew -digits 1 > $report
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
foreach corner {slow fast} {
    report_checks -path_delay min -group_path_count 3 -digits 1 -corner $corner >> $report
}
report_checks -path_delay max -group_path_count 10 -format end -corner slow >> $report
foreach clock {clk hclk} {
    report_checks -path_delay max -path_group $clock -group_path_count 3 -fields {fanout} -digits 1 -corner slow >> $report
}
