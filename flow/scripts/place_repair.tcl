# Placement timing repair

# Repair setup on the placed cells, with wires estimated from placement
# Hold waits for the clock tree, since the clocks are still ideal here.
estimate_parasitics -placement
repair_timing_helper -setup

# Legalize the repaired cells, and stop on any placement violation
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Connect the supply pins of the cells that repair added
global_connect

# Report the worst paths at the slow corner
set report $::env(REPORTS_DIR)/3_place_repair.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -format end -corner slow >> $report
foreach clock {clk hclk} {
    report_checks -path_delay max -path_group $clock -group_path_count 3 -fields {fanout} -digits 1 -corner slow >> $report
}
report_checks -path_delay min -group_path_count 3 -digits 1 -corner slow >> $report
