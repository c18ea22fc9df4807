# Parasitics for the power runs

# Read the database with the typical corner's Liberty
foreach library $::env(POWER_LIBERTY) {
    read_liberty $library
}
read_db $::env(POWER_DB)
read_sdc $::env(POWER_SDC)
set block [ord::get_db_block]

# Extract from the routed wires, or estimate from placement before routing
set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(POWER_PARASITICS)
if {$mode eq "extract"} {
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            incr routed
        }
    }
    if {$routed == 0} {
        puts "POWER the database has no routed wires to extract"
        exit 1
    }
    puts "Extracting $routed routed nets with the platform's rules"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(POWER_SPEF)
} elseif {$mode eq "estimate"} {
    puts "Estimating parasitics from placement with the platform's layer resistance and capacitance"
    source $platform/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(POWER_SPEF)
} else {
    puts "POWER parasitics mode $mode is neither extract nor estimate"
    exit 1
}
puts "POWER parasitics_written $::env(POWER_SPEF)"
