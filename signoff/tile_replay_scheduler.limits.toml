# Tile replay scheduler: the specification's limits

kind = "block"
kit = "asap7"

# Planned size after trial synthesis at 48 scoreboard entries, about
# 145,000 cells without buffers and ties: the first estimate of 50,000 left
# out the storage that the units hold in flops
cells = 150000

[limits]
# 3% at 1.25 times the eight-core workload power, held at the workload's own power
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
# Longest bound on a crossing between clk and hclk: one core period
max_delay_ns = 1.25

# Clocks: setup uncertainty is 3% of each period, hold uncertainty 8 ps
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Port budgets in functional mode
[[timing.port]]
name = ["core_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Scan and any other port: half the period of its clock
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput and latency of the workload and latency runs
[[goal]]
figure = "bench_jobs_per_cycle"
min = 1.0

[[goal]]
figure = "bench_completions_per_cycle"
min = 1.0

[[goal]]
figure = "bench_fetch_bits_per_cycle"
min = 256.0

[[goal]]
figure = "bench_max_head_latency_cycles"
max = 7.0

# Outline set at RTL freeze for 53% utilization over the L: a 286.20 um
# bounding box less its top-right quarter
[[goal]]
figure = "die_area_um2"
max = 81911.0
