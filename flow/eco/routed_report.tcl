# Report on the routed database
#
# Runs as the fill cell step's last hook, after the step has written its
# database. It extracts the layout's parasitics and reports the routed
# timing at both corners. Extraction takes the router's patches off the
# wires, so nothing written after it may keep the database: in run p14 the
# hook ran before the step wrote it, and sign-off found no patch left in
# the final database.
#
# Runs p12 and p13 repaired here instead: the port buffers and the slew,
# setup and hold repair went in on the routed layout, and every signal net
# was then routed a second time from its guides. Both runs' GDS then broke
# rules that run p11's GDS, routed once, did not (run p13: V1.M2.EN.2 at
# 48,304 vias, corner spacing on M2 and M3, 23 M2 items missing from the
# GDS), and sign-off's routing check found corner spacing misses on M2 to
# M4 that the detailed router had not counted. Their cause was not found.
# So the layout is now routed once: the scan ports are buffered after the
# clock tree (flow/back/port_buffers.tcl), and the global route repair
# carries the margins that the routed layout needs (flow/route).

set ::eco_start [clock seconds]
proc eco_step {message} {
    puts [format "Routed report %5d s: %s" [expr {[clock seconds] - $::eco_start}] $message]
}
set ::eco_report $::env(REPORTS_DIR)/5_3_routed.rpt
set ::eco_spef $::env(RESULTS_DIR)/5_3_routed.spef

# Extract the layout's parasitics and load them at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::eco_spef
file delete $::env(DESIGN_NAME).totCap
foreach corner {slow fast} {
    read_spef -corner $corner $::eco_spef
}
eco_step "parasitics extracted and read at both corners"

# Worst slacks, the slew and capacitance misses, and the worst paths at
# each corner
file delete $::eco_report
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
puts "Routed figures:"
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
eco_step "done"
