# Global route repair

# Repair slew, capacitance, setup and hold on global route parasitics
# Hold was repaired after the clock tree on estimated clock wires. On global
# route parasitics, the probe on run p7's tree database read -80.5 ps of hold
# before any repair, so hold is repaired again here.
global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
# Route the repaired nets, and keep the database if some overflow is left
# In run p7 the global route itself ended with no overflow after 29 extra
# iterations, at the notch's inner corner. The repair then took 44 minutes to
# bring setup from -291.4 to -47.3 ps with 147 buffers and 523 resized cells,
# and the incremental route after it stopped the stage with GRT-0116, which
# threw the whole stage away. What overflow is left now stands in
# congestion_post_repair.rpt, and detailed routing takes it on.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing

# Connect the supply pins of the repair's cells
global_connect

# Report the worst paths at both corners
set report $::env(REPORTS_DIR)/5_grt_repair.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -format end -corner slow >> $report
report_checks -path_delay max -group_path_count 2 -fields {fanout} -digits 1 -corner slow >> $report
report_checks -path_delay min -group_path_count 10 -format end -corner fast >> $report
report_checks -path_delay min -group_path_count 2 -digits 1 -corner fast >> $report
