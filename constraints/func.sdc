# Function mode constraints

# Core clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 37.5 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AHB-Lite fabric clock, asynchronous to clk
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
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

# Hold scan shift off in sign-off's function mode
# The flow leaves scan_en free, so that the shift paths into the scan
# inputs get their hold repair too. There it drops only the setup check at
# the scan enables, which switch while the clocks are stopped or slow.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_false_path -setup -from [get_ports scan_en]
}

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]

# Core command and completion ports
set_input_delay {*}$core_clock -max 625 [get_ports -filter "direction == input" core_*]
set_input_delay {*}$core_clock -min 0 [get_ports -filter "direction == input" core_*]
set_output_delay {*}$core_clock -max 625 [get_ports -filter "direction == output" core_*]
set_output_delay {*}$core_clock -min 0 [get_ports -filter "direction == output" core_*]

# AXI4 read master
set_input_delay {*}$core_clock -max 560 [get_ports -filter "direction == input" axi_*]
set_input_delay {*}$core_clock -min 0 [get_ports -filter "direction == input" axi_*]
set_output_delay {*}$core_clock -max 560 [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$core_clock -min 0 [get_ports -filter "direction == output" axi_*]

# Completion stream
set_input_delay {*}$core_clock -max 440 [get_ports cpl_ready]
set_input_delay {*}$core_clock -min 0 [get_ports cpl_ready]
set_output_delay {*}$core_clock -max 440 [get_ports {cpl_valid cpl_data[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {cpl_valid cpl_data[*]}]

# AHB-Lite slave
set_input_delay {*}$fabric_clock -max 1000 [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$fabric_clock -min 0 [get_ports -filter "direction == input" ahb_*]
set_output_delay {*}$fabric_clock -max 1000 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fabric_clock -min 0 [get_ports -filter "direction == output" ahb_*]

# Resets, half a period of their clock
# rst_n is timed only by its max delay below, which ignores clock latency,
# so its input delay counts from the clock's edge at the port, not from the
# mean arrival at the registers: counted from the mean arrival (620.7 ps at
# SS in run p13's global route) the port itself was reached 6.3 ps after
# the bound, and that stage read -31.9 ps at the reset synchronizer.
set_input_delay -clock clk -max 625 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_input_delay {*}$fabric_clock -max 1250 [get_ports hresetn]
set_input_delay {*}$fabric_clock -min 0 [get_ports hresetn]

# Scan enable, half a period of each clock that it reaches
set_input_delay {*}$core_clock -max 625 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set_input_delay {*}$fabric_clock -max 1250 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_clock -min 0 -add_delay [get_ports scan_en]

# Core domain reset
# rst_n is asynchronous and reaches only the reset synchronizer. Bound its
# delay to one core period and check no hold against clk.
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
