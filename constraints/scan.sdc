# Scan port constraints

# Budgets count from the mean clock arrival, half a period of the chain's clock
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]
set core_half [expr {[get_property [get_clocks clk] period] / 2}]
set fabric_half [expr {[get_property [get_clocks hclk] period] / 2}]

# Collect the ports of chains 0 to 15, which shift on clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

# Chains on clk
set_input_delay {*}$core_clock -max $core_half [get_ports $core_scan_in]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_clock -max $core_half [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_out]

# Chain 16 on hclk
set_input_delay {*}$fabric_clock -max $fabric_half [get_ports {scan_in[16]}]
set_input_delay {*}$fabric_clock -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$fabric_clock -max $fabric_half [get_ports {scan_out[16]}]
set_output_delay {*}$fabric_clock -min 0 [get_ports {scan_out[16]}]
