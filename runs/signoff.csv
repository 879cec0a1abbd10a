name,figure,value
scg,bench_gather_latency_cycles,7
scg,bench_tile_cycles,1025
scg,bench_tile_cycles_backpressure,1070
scg,bench_tile_cycles_random,1061
scg,cell_area_um2,9751.25
scg,core_area_um2,47405.5
scg,die_area_um2,48400
scg,excepted_endpoints,336
scg,exceptions,22
scg,hold_slack_ns,0.011939
scg,max_delays_ns,1
scg,period_ns,1
scg,power_mw,70.5333
scg,setup_slack_ns,0.133056
scg,standard_cell_power_mw,20.3559
scg,synth_cells,49922
scg,timed_endpoints,55107
scg,wire_length_um,647170
scg_1g1,bench_gather_latency_cycles,7
scg_1g1,bench_tile_cycles,1025
scg_1g1,bench_tile_cycles_backpressure,1070
scg_1g1,bench_tile_cycles_random,1061
scg_1g1,cell_area_um2,9751.25
scg_1g1,core_area_um2,47405.5
scg_1g1,die_area_um2,48400
scg_1g1,excepted_endpoints,336
scg_1g1,exceptions,22
scg_1g1,hold_slack_ns,0.011939
scg_1g1,max_delays_ns,0.909
scg_1g1,period_ns,0.909
scg_1g1,power_mw,73.3266
scg_1g1,setup_slack_ns,0.042056
scg_1g1,standard_cell_power_mw,22.2829
scg_1g1,synth_cells,49922
scg_1g1,timed_endpoints,55107
scg_1g1,wire_length_um,647170
