# Scan shift mode constraints

# Core clock, at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AHB-Lite fabric clock, at the shift rate and asynchronous to clk
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 300 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so its derate is doubled
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Drivers and loads at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# Hold scan shift on
set_case_analysis 1 [get_ports scan_en]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]
set core_half [expr {[get_property [get_clocks clk] period] / 2}]
set fabric_half [expr {[get_property [get_clocks hclk] period] / 2}]

# Ports on clk: the cores, AXI and the completion stream, half a period
set core_inputs [get_ports -filter "direction == input" {core_* axi_* cpl_*}]
set core_outputs [get_ports -filter "direction == output" {core_* axi_* cpl_*}]
set_input_delay {*}$core_clock -max $core_half $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max $core_half $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Ports on hclk: the AHB-Lite slave and hresetn, half a period
set fabric_inputs [get_ports -filter "direction == input" {ahb_* hresetn}]
set fabric_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric_clock -max $fabric_half $fabric_inputs
set_input_delay {*}$fabric_clock -min 0 $fabric_inputs
set_output_delay {*}$fabric_clock -max $fabric_half $fabric_outputs
set_output_delay {*}$fabric_clock -min 0 $fabric_outputs

# Scan enable, half a period of each clock that it reaches
set_input_delay {*}$core_clock -max $core_half [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set_input_delay {*}$fabric_clock -max $fabric_half -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_clock -min 0 -add_delay [get_ports scan_en]

# Core domain reset
# rst_n is asynchronous and reaches only the reset synchronizer. As in the
# function mode, it is timed only by a max delay of 1,250 ps, the
# specification's bound, which ignores clock latency; so its input delay
# counts from the clock's edge at the port, not from the mean clock arrival
# at the registers, and is the function mode's 625 ps. No hold is checked
# against clk.
set_input_delay -clock clk -max 625 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Synchronizer first stages
# Each synchronizer names its first stage meta_q. Its data comes from the
# other clock, so only the delay up to it is bounded, to one core period,
# and no hold is checked.
set_max_delay 1250 -ignore_clock_latency -to [get_cells *.meta_q*]
set_false_path -hold -to [get_cells *.meta_q*]

# Command data from hclk to clk
# The launch registers hold still from the request until the acknowledge,
# which the synchronized request qualifies, so the path needs no clk relation.
set_max_delay 1250 -ignore_clock_latency -from [get_cells u_crossing.launch_*] -to [get_clocks clk]
set_false_path -hold -from [get_cells u_crossing.launch_*] -to [get_clocks clk]

# Status snapshot from clk to hclk
# The snapshot registers hold still from the request until the acknowledge,
# and the register file, all on hclk, captures them only after the
# synchronized request. Synthesis names those registers after the crossing's
# outputs, so the paths are taken by their end in the register file.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_cells u_register_file.*]
set_false_path -hold -from [get_clocks clk] -to [get_cells u_register_file.*]
