{
  "top": "tile_replay_scheduler",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/register_file.sv",
    "rtl/register_crossing.sv",
    "rtl/visibility_reader.sv",
    "rtl/tile_distributor.sv",
    "rtl/segment_prefetcher.sv",
    "rtl/tag_range_decoder.sv",
    "rtl/pass_queue.sv",
    "rtl/scoreboard_entry.sv",
    "rtl/descriptor_buffer.sv",
    "rtl/tag_decoder.sv",
    "rtl/count_error_select.sv",
    "rtl/draw_scoreboard.sv",
    "rtl/issue_arbiter.sv",
    "rtl/completion_port.sv",
    "rtl/completion_reorderer.sv",
    "rtl/tile_replay_scheduler.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "tile_replay_scheduler_tb",
    "files": ["tb/l2_read_slave.sv", "tb/ahb_lite_master.sv", "tb/tile_replay_scheduler_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "plusargs": ["+test=workload", "+test=idle", "+test=partial", "+test=dependencies", "+test=latency",
                 "+test=backpressure", "+test=core_reset", "+test=ahb_reset", "+test=errors", "+test=park",
                 "+test=registers"]
  },
  "spec": "doc/plan.rst",
  "model": "model/trs_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
