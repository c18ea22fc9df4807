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

# Clock pins of the registers at the end of a hold path from a data input
# port whose slack is under port_hold_extra. The clocks, the resets (timed by
# max delay alone) and the scan enable (held constant by sign-off in both
# modes) are left out. A first try gave the margin to every register that a
# data input reaches through any depth of logic (1,375 clock pins): the
# tree's repair then needed 10,467 hold buffers, against 6,393 in run p13,
# and put them on setup paths inside the AXI reader (setup -39.3 ps at
# u_reader.spare_address_q[32], with five hold buffers on its path).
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
    foreach path [find_timing_paths -from $ports -path_delay min -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max $::port_hold_extra] {
        set pin [get_property $path endpoint_clock_pin]
        if {$pin ne ""} {
            dict set pins [get_full_name $pin] $pin
        }
    }
    return [dict values $pins]
}

# Hold margin at the SRAMs
# Run p16's global route repair left hold at -0.1 ps, and its routed layout
# read -4.6 ps at FF at the prefetch SRAMs' write data inputs (35
# endpoints), from their wrappers' write data registers. The SRAM clock
# pins get macro_hold_extra more hold uncertainty for the repairs alone.
set ::macro_hold_extra 10

proc macro_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend pins [get_pins [$inst getName]/clk]
        }
    }
    return $pins
}

# Repair hold with the port registers' and the SRAMs' larger margins
proc port_hold_set {} {
    set ::port_hold_pins [port_hold_clock_pins]
    set uncertainty [expr {8 + $::port_hold_extra}]
    puts "Port hold margin: $uncertainty ps of hold uncertainty at [llength $::port_hold_pins] register clock pins"
    set_clock_uncertainty -hold $uncertainty $::port_hold_pins
    set ::macro_hold_pins [macro_clock_pins]
    set uncertainty [expr {8 + $::macro_hold_extra}]
    puts "SRAM hold margin: $uncertainty ps of hold uncertainty at [llength $::macro_hold_pins] SRAM clock pins"
    set_clock_uncertainty -hold $uncertainty $::macro_hold_pins
}

proc port_hold_unset {} {
    unset_clock_uncertainty -hold $::port_hold_pins
    unset_clock_uncertainty -hold $::macro_hold_pins
}
