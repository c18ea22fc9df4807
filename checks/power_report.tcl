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

# Give the clock pins a built tree's transition where there is no tree
# Without a tree a clock net's slew at its thousand loads runs to
# nanoseconds, and OpenSTA caps a pin's toggle rate by its slew, so a gated
# clock would count a fraction of its edges.
if {$::env(POWER_CLOCK_TRANSITION) ne ""} {
    set clock_pins {}
    foreach pattern {DFF* SDF* ICG* fakeram*} {
        set cells [get_cells -quiet -filter "ref_name =~ $pattern"]
        if {[llength $cells] > 0} {
            foreach name {CLK GCLK clk} {
                set clock_pins [concat $clock_pins [get_pins -quiet -of_objects $cells -filter "lib_pin_name == $name"]]
            }
        }
    }
    set_assigned_transition $::env(POWER_CLOCK_TRANSITION) $clock_pins
    puts "POWER clock_pins_with_transition [llength $clock_pins] at $::env(POWER_CLOCK_TRANSITION) ps"
}

# Annotate the run's activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
report_activity_annotation

# Report the design by group, then the SRAMs alone
report_power -digits 6
set macros [get_cells -filter "ref_name == fakeram_256x64"]
puts "POWER macro_count [llength $macros]"
report_power -instances $macros -digits 6
