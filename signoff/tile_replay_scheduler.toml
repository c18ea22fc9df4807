# Tile replay scheduler sign-off
include = "signoff/tile_replay_scheduler.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram_256x64"

[files]
synth = "build/flow/results/asap7/tile_replay_scheduler/base/1_2_yosys.v"
odb = "build/flow/results/asap7/tile_replay_scheduler/base/6_final.odb"
gds = "build/flow/results/asap7/tile_replay_scheduler/base/6_final.gds"
