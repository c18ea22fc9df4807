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

# Count each SRAM at no less than the specification's 1.5 mW while enabled.
# Sign-off counts an SRAM's Liberty power with its clock as the workload
# gates it, and the descriptor SRAMs, clocked only around an access, came to
# 0.244 mW each (run p20, make ir-report). The shortfall of the lowest is
# added to every SRAM, so that each counts at least 1.5 mW.
[power]
macro_mw.fakeram_256x64 = 1.257

[files]
synth = "build/flow/results/asap7/tile_replay_scheduler/base/1_2_yosys.v"
odb = "build/flow/results/asap7/tile_replay_scheduler/base/6_final.odb"
gds = "build/flow/results/asap7/tile_replay_scheduler/base/6_final.gds"

# Ports that the interface leaves constant or unread (interface notes,
# AXI4 read master and AHB-Lite slave)
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_arburst", "axi_arcache", "axi_arlen", "axi_arprot", "axi_arsize", "axi_arid[2]", "axi_arid[3]", "axi_arid[4]", "axi_arid[5]"]
reason = "every read is one 256-bit beat at a 32-byte aligned address, with fixed length, size, burst, cache and protection, and IDs 0 to 3 only"

[[allow]]
what = "unread_input"
names = ["ahb_burst", "ahb_prot", "ahb_trans[0]", "axi_rid[2]", "axi_rid[3]", "axi_rid[4]", "axi_rid[5]", "axi_rlast", "axi_rresp[0]"]
reason = "the AHB-Lite slave ignores burst and protection and tells NONSEQ and SEQ from IDLE and BUSY by ahb_trans[1]; reads use IDs 0 to 3, are single beats, and SLVERR and DECERR differ from OKAY in axi_rresp[1]"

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
from = ["u_crossing.launch_*", "u_crossing.snapshot_*"]
reason = "launch and snapshot registers held from request to acknowledge and read only under the synchronized request; synthesis names the snapshot's held registers (sent_*_q in the RTL) after the crossing's snapshot_* outputs"
