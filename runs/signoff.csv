name,figure,value
scg,bench_gather_latency_cycles,7
scg,bench_tile_cycles,1025
scg,bench_tile_cycles_backpressure,1070
scg,bench_tile_cycles_random,1061
scg,cell_area_um2,9566.26
scg,core_area_um2,47405.5
scg,die_area_um2,48400
scg,excepted_endpoints,332
scg,exceptions,22
scg,hold_slack_ns,0.0117
scg,max_delays_ns,1
scg,period_ns,1
scg,power_mw,69.5773
scg,setup_slack_ns,0.062118
scg,standard_cell_power_mw,19.3686
scg,synth_cells,49012
scg,timed_endpoints,55103
scg,wire_length_um,632592
scg_eco,bench_gather_latency_cycles,7
scg_eco,bench_tile_cycles,1025
scg_eco,bench_tile_cycles_backpressure,1070
scg_eco,bench_tile_cycles_random,1061
scg_eco,cell_area_um2,9566.26
scg_eco,core_area_um2,47405.5
scg_eco,die_area_um2,48400
scg_eco,excepted_endpoints,336
scg_eco,exceptions,22
scg_eco,hold_slack_ns,0.006336
scg_eco,max_delays_ns,1
scg_eco,period_ns,1
scg_eco,power_mw,69.579
scg_eco,setup_slack_ns,0.062512
scg_eco,standard_cell_power_mw,19.3703
scg_eco,synth_cells,49570
scg_eco,timed_endpoints,55107
scg_eco,wire_length_um,632843
