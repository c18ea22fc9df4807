# Repair on the routed database
#
# Runs as the fill cell step's hook, on the detailed route's database, before
# the fill cells go in. Global route repaired slew, setup and hold on its own
# parasitics, which read hold at the fast corner 28.5 ps better than
# sign-off read it on the routed layout (run p11: -1.8 ps against -30.3 ps at
# 516 endpoints). Here the layout's parasitics are extracted, the repairs run
# on them, the changed nets get new guides, and every signal net is routed
# again in detail. The route step runs the detailed route's iteration 0
# only (flow/route.mk), since its wires serve only this extraction; run p11's
# route step, with iterations 0 to 2, had left 3,157 violations.

# Setup and hold are repaired to 5 ps over the extracted parasitics, since
# the repaired nets are estimated from placement until they are routed
# again. Detailed route runs nine iterations (0 to 8) at most: run p12 ran
# those with -droute_end_iter 9, from 49,685 violations to 5,101, 3,245,
# 94, 16 and 1.
set ::eco_setup_margin 5
set ::eco_hold_margin 5
set ::eco_route_iterations 9

set ::eco_start [clock seconds]
proc eco_step {message} {
    puts [format "ECO %5d s: %s" [expr {[clock seconds] - $::eco_start}] $message]
}
set ::eco_report $::env(REPORTS_DIR)/5_3_eco.rpt
set ::eco_spef $::env(RESULTS_DIR)/5_3_eco.spef

# The constraints stay those that the clock tree stage wrote: their port
# budgets name the register whose clock arrives nearest the mean as
# reference pin, so they follow the extracted clock latency. Reading the
# files again would take the mean anew, which at this size takes longer
# than the repair.

# Extract the layout's parasitics and load them at both corners
proc eco_extract {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::eco_spef
    file delete $::env(DESIGN_NAME).totCap
    foreach corner {slow fast} {
        read_spef -corner $corner $::eco_spef
    }
}

# Worst slacks, the slew and capacitance misses, and the worst paths at
# each corner
proc eco_figures {title} {
    set out [open $::eco_report a]
    puts $out "== $title"
    close $out
    report_worst_slack -max -digits 4 >> $::eco_report
    report_tns -max -digits 4 >> $::eco_report
    report_worst_slack -min -digits 4 >> $::eco_report
    report_tns -min -digits 4 >> $::eco_report
    report_check_types -max_slew -max_capacitance -violators -digits 4 >> $::eco_report
    foreach corner {slow fast} {
        report_checks -path_delay max -group_path_count 10 -format end -corner $corner >> $::eco_report
        report_checks -path_delay min -group_path_count 10 -format end -corner $corner >> $::eco_report
    }
    report_checks -path_delay max -group_path_count 1 -fields {fanout} -digits 4 -corner slow >> $::eco_report
    report_checks -path_delay min -group_path_count 1 -digits 4 -corner fast >> $::eco_report
    puts "ECO figures, $title:"
    report_worst_slack -max -digits 4
    report_worst_slack -min -digits 4
}

# Every instance's master, place and connections, to find what the repair
# changed
proc eco_snapshot {} {
    set snapshot [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set key [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend key [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set snapshot [$inst getName] $key
    }
    return $snapshot
}

file delete $::eco_report
eco_step "start on 5_2_route.odb"

# Global route guides of the routed database, which the incremental route
# keeps for every net that the repair leaves alone
global_route -start_incremental
eco_extract
# Nets that the repair changes are estimated from placement. The extracted
# parasitics stay on every other net. Estimates from the global route
# stopped the repair (RSZ-0074: the guides of a routed net reached one of
# its three pins), and with estimated global route parasitics loaded before
# the extracted ones, the repair refused to start (EST-0104).
est::set_parasitics_src placement
eco_step "parasitics extracted and read at both corners"
eco_figures "Routed, before repair"
set before [eco_snapshot]
set placed_status [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set placed_status [$inst getName] [$inst getPlacementStatus]
}

# Buffer the scan ports
# Scan stitching added the scan ports after the flow's port buffers, and run
# p11's sign-off found 9 of them meeting a flop or logic directly. Each such
# port gets a buffer of its own beside its pin: an input drives its loads
# through it, an output is driven through it. The port keeps its own net,
# which may carry the port's name, and the cells' pins move to the new one.
# In run p12 the stage also buffered three outputs that a buffer already
# drove (scan_out[7], [9] and [10]) and kept that driver on their nets,
# which carry the ports' names, so the netlist joined the new buffer's input
# and output through the port: three loops in sign-off's structure check,
# and three drivers on scan_out in the scan shift simulation. On run p11's
# routed database the stage now buffers the 9 ports that sign-off named.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match scan_in* $name] && ![string match scan_out* $name]} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    # An input whose only load is a buffer, and an output driven by a
    # buffer, have theirs already
    set iterms [$net getITerms]
    set buffered [expr {[llength $iterms] == 0}]
    foreach iterm $iterms {
        set buffer [string match BUF* [[[$iterm getInst] getMaster] getName]]
        if {[$bterm getIoType] eq "INPUT" && [llength $iterms] == 1 && $buffer} {
            set buffered 1
        }
        if {[$bterm getIoType] ne "INPUT" && [$iterm isOutputSignal] && $buffer} {
            set buffered 1
        }
    }
    if {$buffered} {
        continue
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set inst [odb::dbInst_create $block $port_buffer "port_buffer_$port_buffers"]
    set new_net [odb::dbNet_create $block "port_buffer_net_$port_buffers"]
    $inst setLocation [$pin_box xMin] [$pin_box yMin]
    $inst setPlacementStatus PLACED
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $new_net
    }
    if {[$bterm getIoType] eq "INPUT"} {
        # The port drives the buffer, the buffer the old loads
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $new_net
    } else {
        # The old driver and loads drive the buffer, the buffer the port
        [$inst findITerm A] connect $new_net
        [$inst findITerm Y] connect $net
    }
    incr port_buffers
    puts "ECO port buffer on $name"
}
eco_step "$port_buffers scan ports buffered"

# Slew and capacitance, then setup, then hold, on the extracted parasitics
# Setup runs without buffer removal, as at global route (flow/route.mk).
repair_design_helper
eco_step "slew and capacitance repaired"
set ::env(SETUP_SLACK_MARGIN) $::eco_setup_margin
repair_timing_helper -setup -skip_buffer_removal -skip_pin_swap
eco_step "setup repaired"
set ::env(HOLD_SLACK_MARGIN) $::eco_hold_margin
repair_timing_helper -hold -skip_pin_swap
eco_step "hold repaired"

# Legalize only new and resized cells: the rest stay where they were routed
set after [eco_snapshot]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]
        && [$inst getPlacementStatus] ne "FIRM"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed_status $name]} {
        $inst setPlacementStatus [dict get $placed_status $name]
    }
}
check_placement -verbose
global_connect
eco_step "legalized"

# Find the nets of every new, moved, resized or reconnected cell
set after [eco_snapshot]
set changed_nets [dict create]
set changed_insts 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
        continue
    }
    incr changed_insts
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed_nets [$net getName] $net
        }
    }
}
eco_step "$changed_insts cells changed, [dict size $changed_nets] nets changed"

# Take the wires off every signal net
# With the wires of the changed nets alone taken off, the detailed route's
# first iteration counted 1,905,500 violations at a fifth of the die and
# 3,277,276 at half of it (main at 8c43613 with this stage): it routed
# every net again over its old wires. So every signal net is routed again
# from its guides, as in the route step: the global route keeps its guides
# for the nets that the repair left alone.
set wires 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr wires
    }
}
eco_step "$wires wires taken off"

# Route the changed nets on the global route, then every net in detail
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
eco_step "global route of the changed nets"
set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt \
    -droute_end_iter $::eco_route_iterations -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args
eco_step "detailed route"
if {[check_antennas]} {
    repair_antennas
    detailed_route {*}$route_args
    eco_step "antenna repair and detailed route"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_3_eco_antennas.log
global_connect

# The repaired layout's parasitics and timing
eco_extract
eco_step "parasitics extracted again"
eco_figures "Routed, after repair"
eco_step "done"
