name,figure,value
scg,bench_gather_latency_cycles,7
scg,bench_tile_cycles,1025
scg,bench_tile_cycles_backpressure,1060
scg,bench_tile_cycles_random,1054
scg,bench_tile_cycles_replays,1033
scg,cell_area_um2,10019.6
scg,core_area_um2,47405.5
scg,die_area_um2,48400
scg,excepted_endpoints,336
scg,exceptions,22
scg,hold_slack_ns,0.009661
scg,max_delays_ns,1
scg,period_ns,1
scg,power_mw,70.1264
scg,setup_slack_ns,0.14187
scg,standard_cell_power_mw,19.9523
scg,synth_cells,50048
scg,timed_endpoints,59521
scg,wire_length_um,646571
scg_1g1,bench_gather_latency_cycles,7
scg_1g1,bench_tile_cycles,1025
scg_1g1,bench_tile_cycles_backpressure,1060
scg_1g1,bench_tile_cycles_random,1054
scg_1g1,bench_tile_cycles_replays,1033
scg_1g1,cell_area_um2,10019.6
scg_1g1,core_area_um2,47405.5
scg_1g1,die_area_um2,48400
scg_1g1,excepted_endpoints,336
scg_1g1,exceptions,22
scg_1g1,hold_slack_ns,0.009661
scg_1g1,max_delays_ns,0.909
scg_1g1,period_ns,0.909
scg_1g1,power_mw,72.8806
scg_1g1,setup_slack_ns,0.05087
scg_1g1,standard_cell_power_mw,21.8404
scg_1g1,synth_cells,50048
scg_1g1,timed_endpoints,59521
scg_1g1,wire_length_um,646571
