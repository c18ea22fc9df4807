# Tile replay scheduler sign-off
include = ["signoff/tile_replay_scheduler.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

# About 160,000 cells: every tool's time-out four times its default
patience = 4

[[macro]]
name = "fakeram_256x64"

# Modes: function with scan_en low, and scan shift
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/scan.sdc"]

# Scan chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan flops after the floorplan and stitched after global placement"

[files]
synth = "build/flow/results/asap7/tile_replay_scheduler/base/1_2_yosys.v"
odb = "build/flow/results/asap7/tile_replay_scheduler/base/6_final.odb"
gds = "build/flow/results/asap7/tile_replay_scheduler/base/6_final.gds"

# Clock-domain crossings between hclk and clk
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the core domain reset, asynchronous at the pin, passes u_reset_synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.host_active_q", "u_crossing.core_active_q", "u_crossing.command_request_q", "u_crossing.command_acknowledge_q", "u_crossing.snapshot_request_q", "u_crossing.snapshot_acknowledge_q"]
reason = "request and acknowledge of the command and snapshot handshakes, and each side's reset state, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.launch_*", "u_crossing.sent_*"]
reason = "launch registers held from request to acknowledge and read only under the synchronized request"
