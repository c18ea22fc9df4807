# Global route repair

# Repair slew, capacitance, setup and hold on global route parasitics
# Hold was repaired after the clock tree on estimated clock wires. On global
# route parasitics, the probe on run p7's tree database read -80.5 ps of hold
# before any repair, so hold is repaired again here.
global_route -start_incremental
# Slew and capacitance are repaired under their limits: the one detailed
# route that follows lengthens some nets. Run p13's sign-off read slew up
# to 330.2 ps against the 320 ps limit on 6 pins at SS; with a 10% margin,
# run p14's read 365.3 ps on a clock gate's enable and 326.2 ps on one
# more pin. At 20%, run p20's worst pins grew by 17 to 18% from this
# repair's estimate to the routed extraction: the read select of core 7's
# beat words (g_core[7].u_prefetch.beat_read_q[1], a BUFx10 driving 99
# loads) from 264.0 to 311.1 ps, the value that sign-off read in run p19,
# and a scoreboard entry's registration gate enable, behind a BUFx2 on a
# long wire, reached 324.9 ps. Slew now gets 30%, which leaves those nets
# about 264 ps after routing.
set ::env(SLEW_MARGIN) 30
set ::env(CAP_MARGIN) 10
repair_design_helper
# Setup is repaired without buffer removal. In runs p9 and p10 every large
# step back of the worst slack (-64.6 to -182.8 ps at the 30th pass, -60.7
# to -192.5 at the 220th) came with a removed buffer, which the repair then
# undid, and the incremental route stopped with GRT-0229 (an edge usage of
# 65535) three passes after the fifth such undo.
# Setup is repaired to 25 ps over zero: run p11, routed once from its
# global route, read setup 28.1 ps worse at sign-off (-35.3 ps) than its
# global route repair had left (-7.2 ps). At 15 ps, run p17's repair left
# +12.3 ps and its routed layout read -9.8 ps at sign-off (22.1 ps worse),
# at scoreboard ready registers behind a data path of 1,147 ps from
# u_scoreboard.compare_masks_q.
set ::env(SETUP_SLACK_MARGIN) 25
repair_timing_helper -setup -skip_buffer_removal
# Hold is repaired to 8 ps here, the tree stage's margin. In run p11's
# first attempt, at the flow's 20 ps, 24,356 endpoints asked for repair and
# each pass took about 1.7 s with the incremental route. Slack below zero
# went from -4,835.6 to -53.1 ps of TNS within about 420 passes; the next 110
# passes, on endpoints above zero but under the margin, left it there.
# Runs p11 to p17 repaired to 0 ps. Run p17's repair found 119 endpoints
# (127 s) and left hold at 0.0 ps, and its routed layout read 19 endpoints
# below zero at FF, down to -7.2 ps (u_scoreboard.u_desc_high.write_data_q)
# apart from one register on a far leaf (flow/back/clock_balance.tcl),
# with 406 endpoints under 8 ps.
# The registers that data inputs reach get a larger margin
# (flow/back/port_hold.tcl).
set ::env(HOLD_SLACK_MARGIN) 8
source flow/back/port_hold.tcl
port_hold_set
repair_timing_helper -hold
port_hold_unset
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

# Repair slew and capacitance once more, on the guides of that route
# The incremental route reroutes each net whose pins the repair or the
# legalisation moved, and nothing after it read those nets' slew. On run
# p29's database from this stage, net21228 (placement repair buffer
# place21229, a BUFx3 at (140.6, 179.8) um, to three loads about 135 um
# away) read 378.0 ps at SS against 320: its guide from that route climbs
# in steps through M3 and M4 round the notch's inner corner. Routed and
# extracted, sign-off read 372.8 ps there. The same margins hold here.
global_route -start_incremental
repair_design_helper
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew.rpt
estimate_parasitics -global_routing

# Connect the supply pins of the repair's cells
global_connect

# Report the worst paths at both corners
set report $::env(REPORTS_DIR)/5_grt_repair.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -format end -corner slow >> $report
report_checks -path_delay max -group_path_count 2 -fields {fanout} -digits 1 -corner slow >> $report
report_checks -path_delay min -group_path_count 10 -format end -corner fast >> $report
report_checks -path_delay min -group_path_count 2 -digits 1 -corner fast >> $report
