# Port and design slack under one set of constraints

source flow/views/libraries.tcl

# Read the database at one corner, as sign-off does, or the hand-off netlist
set corner $::env(COMPARE_CORNER)
foreach library [corner_libraries $corner] {
    read_liberty $library
}
if {$::env(COMPARE_KIND) eq "project"} {
    read_db $::env(COMPARE_DB)
} else {
    read_verilog $::env(COMPARE_NETLIST)
    link_design $::env(COMPARE_DESIGN)
}
read_spef $::env(COMPARE_SPEF)
report_parasitic_annotation

# Read the project's constraints as sign-off does, or the hand-off file as given
set ::clock_tree_built 1
if {$::env(COMPARE_KIND) eq "project"} {
    set ::env(SIGNOFF_MODE) $::env(COMPARE_MODE)
}
foreach sdc $::env(COMPARE_SDC) {
    source $sdc
}

# Report the worst slack from the inputs, to the outputs and over the design
proc worst {delay arguments} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$arguments]
    if {[llength $paths] == 0} {
        return "none"
    }
    return [format %.2f [get_property [lindex $paths 0] slack]]
}
foreach delay {max min} {
    puts "SLACK $delay inputs [worst $delay [list -from [all_inputs]]]"
    puts "SLACK $delay outputs [worst $delay [list -to [all_outputs]]]"
    puts "SLACK $delay design [worst $delay {}]"
}
