name,figure,value
tile_replay_scheduler,bench_completions_per_cycle,0.9771
tile_replay_scheduler,bench_cycles,3097
tile_replay_scheduler,bench_fetch_bits_per_cycle,252.53
tile_replay_scheduler,bench_head_latency_cycles,4
tile_replay_scheduler,bench_idle_end_ns,2600.62
tile_replay_scheduler,bench_idle_start_ns,101.552
tile_replay_scheduler,bench_jobs_per_cycle,0.9992
tile_replay_scheduler,bench_partial_completions_per_cycle,0.2244
tile_replay_scheduler,bench_partial_fetch_bits_per_cycle,68.83
tile_replay_scheduler,bench_partial_jobs_per_cycle,0.2244
tile_replay_scheduler,bench_partial_window_end_ns,3765
tile_replay_scheduler,bench_partial_window_start_ns,1626.25
tile_replay_scheduler,bench_window_end_ns,3027.5
tile_replay_scheduler,bench_window_start_ns,1553.75
tile_replay_scheduler,cell_area_um2,25380.8
tile_replay_scheduler,core_area_um2,80678.7
tile_replay_scheduler,die_area_um2,81910.4
tile_replay_scheduler,excepted_endpoints,788
tile_replay_scheduler,exceptions,18
tile_replay_scheduler,hold_slack_ns,0.00758
tile_replay_scheduler,max_delays_ns,1.25
tile_replay_scheduler,period_ns,1.25
tile_replay_scheduler,power_mw,75.3175
tile_replay_scheduler,setup_slack_ns,0.012412
tile_replay_scheduler,synth_cells,159970
tile_replay_scheduler,timed_endpoints,132908
tile_replay_scheduler,wire_length_um,1.15172e+06
