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

    # Count the unannotated drivers that drive a load
    # Unused SRAM outputs and unread input ports (and a tree builder's
    # dummy loads, in trees built with them) drive nothing, so they carry
    # no parasitics and switch no load. A name that is not found counts as
    # loaded.
    with_output_to_variable unannotated { report_parasitic_annotation -report_unannotated }
    set loaded 0
    foreach line [split $unannotated "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        set driver [get_pins -quiet $name]
        set net ""
        if {$driver ne ""} {
            set net [get_nets -quiet -of_objects $driver]
        } elseif {[get_ports -quiet $name] ne ""} {
            set driver [get_ports -quiet $name]
            set net [get_nets -quiet $name]
        }
        set loads 1
        if {$driver ne ""} {
            if {$net eq ""} {
                set loads 0
            } else {
                set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
            }
        }
        if {$loads > 0} {
            incr loaded
        }
    }
    puts "POWER unannotated_loaded_drivers $loaded"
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
