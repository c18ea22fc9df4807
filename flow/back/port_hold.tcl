# Hold margin at the port registers
# Hold at the registers that capture from the data inputs reads worse at
# sign-off than in the flow: run p11's sign-off read -30.3 ps at FF where
# its global route repair had left -1.8 ps, and run p13's read -16.5 ps
# (core_cpl_data[23] to the reorderer's port register) where the repair on
# its own extraction of the routed layout had left -2.2 ps. Inside the
# block sign-off read hold within the flow's margin. So the clock pins of
# the registers that data inputs reach get a larger hold uncertainty for the
# repair alone: 8 ps of the constraints plus port_hold_extra. It is taken
# off again once the repair is done, so the written constraints keep the
# specification's 8 ps.
set ::port_hold_extra 30

# Clock pins of the registers that the data input ports reach. The clocks,
# the resets (timed by max delay alone) and the scan enable (held constant
# by sign-off in both modes) are left out.
proc port_hold_clock_pins {} {
    set ports {}
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        if {$name in {clk hclk rst_n hresetn scan_en}} {
            continue
        }
        lappend ports $port
    }
    set pins [dict create]
    foreach endpoint [get_fanout -from $ports -endpoints_only -flat] {
        set inst [get_cells -quiet -of_objects $endpoint]
        if {$inst eq ""} {
            continue
        }
        # The flops' clock pin is CLK, the SRAMs' clk
        foreach pin [get_pins -of_objects $inst] {
            set name [get_full_name $pin]
            if {[string match */CLK $name] || [string match */clk $name]} {
                dict set pins $name $pin
            }
        }
    }
    return [dict values $pins]
}

# Repair hold with the port registers' larger margin
proc port_hold_set {} {
    set ::port_hold_pins [port_hold_clock_pins]
    set uncertainty [expr {8 + $::port_hold_extra}]
    puts "Port hold margin: $uncertainty ps of hold uncertainty at [llength $::port_hold_pins] register clock pins"
    set_clock_uncertainty -hold $uncertainty $::port_hold_pins
}

proc port_hold_unset {} {
    unset_clock_uncertainty -hold $::port_hold_pins
}
