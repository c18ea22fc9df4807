name,figure,value
tile_replay_scheduler,bench_completions_per_cycle,0.9887
tile_replay_scheduler,bench_cycles,87373
tile_replay_scheduler,bench_fetch_bits_per_cycle,253.12
tile_replay_scheduler,bench_head_latency_cycles,4
tile_replay_scheduler,bench_idle_end_ns,2600.62
tile_replay_scheduler,bench_idle_start_ns,101.552
tile_replay_scheduler,bench_jobs_per_cycle,0.9887
tile_replay_scheduler,bench_partial_completions_per_cycle,0.2087
tile_replay_scheduler,bench_partial_fetch_bits_per_cycle,63.17
tile_replay_scheduler,bench_partial_jobs_per_cycle,0.2087
tile_replay_scheduler,bench_partial_window_end_ns,3873.75
tile_replay_scheduler,bench_partial_window_start_ns,1573.75
tile_replay_scheduler,bench_window_end_ns,8051.25
tile_replay_scheduler,bench_window_start_ns,2281.25
tile_replay_scheduler,cell_area_um2,26317.7
tile_replay_scheduler,core_area_um2,80678.7
tile_replay_scheduler,die_area_um2,81910.4
tile_replay_scheduler,excepted_endpoints,788
tile_replay_scheduler,exceptions,18
tile_replay_scheduler,hold_slack_ns,0.003242
tile_replay_scheduler,max_delays_ns,1.25
tile_replay_scheduler,period_ns,1.25
tile_replay_scheduler,power_mw,95.9201
tile_replay_scheduler,setup_slack_ns,0.003684
tile_replay_scheduler,synth_cells,167322
tile_replay_scheduler,timed_endpoints,137844
tile_replay_scheduler,wire_length_um,1.20335e+06
