# Power of one bench run

# Read the netlist, the typical corner's Liberty, the constraints and parasitics
foreach library $::env(POWER_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(POWER_NETLIST)
link_design tile_replay_scheduler
read_sdc $::env(POWER_SDC)

# A synthesized netlist has no parasitics, so every wire load is zero
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    report_parasitic_annotation
} else {
    puts "POWER no parasitics, every wire load is zero"
}

# Annotate the run's activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
report_activity_annotation

# Report the design by group, then the SRAMs alone
report_power -digits 6
set macros [get_cells -filter "ref_name == fakeram_256x64"]
puts "POWER macro_count [llength $macros]"
report_power -instances $macros -digits 6
