# Clock tree completion and timing repair

# Hang each SRAM clock pin on its wrapper's leaf net
# The leaf net that clocks most of the wrapper's input registers clocks the
# macro too, so that the macro's input hold check sees almost no skew.
set block [ord::get_db_block]
set leaf_counts [dict create]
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
            dict incr leaf_counts [list $wrapper [[$pin getNet] getName]]
        }
    }
}
foreach {macro_name old_net} $::sram_clock_nets {
    set wrapper [string range $macro_name 0 end-[string length "u_macro"]]
    set best_net ""
    set best_count 0
    dict for {key count} $leaf_counts {
        if {[lindex $key 0] eq $wrapper && $count > $best_count} {
            set best_net [lindex $key 1]
            set best_count $count
        }
    }
    if {$best_net eq ""} {
        error "no wrapper register clock found for $macro_name"
    }
    set macro [$block findInst $macro_name]
    [$macro findITerm clk] connect [$block findNet $best_net]
    puts "SRAM $macro_name clocked by $best_net with $best_count wrapper registers (was $old_net)"
}

# Read the constraints again with the tree built
# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC_FILES) {
    source $sdc
}
estimate_parasitics -placement

# Repair setup and hold at both corners, then legalize
repair_timing_helper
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
