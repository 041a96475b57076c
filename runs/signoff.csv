name,figure,value
ddu_slice,bench_hot_keys_per_cycle,3.21
ddu_slice,bench_miss_latency_cycles,13
ddu_slice,bench_power_from_ns,8728.6
ddu_slice,bench_power_to_ns,9839.6
ddu_slice,bench_uniform_window_keys_per_cycle,4
ddu_slice,cell_area_um2,3461.77
ddu_slice,core_area_um2,16796.2
ddu_slice,die_area_um2,17077.3
ddu_slice,excepted_endpoints,92
ddu_slice,exceptions,12
ddu_slice,hold_slack_ns,0.003539
ddu_slice,max_delays_ns,11.111
ddu_slice,period_ns,1.111
ddu_slice,power_mw,19.4723
ddu_slice,setup_slack_ns,0.096821
ddu_slice,synth_cells,19306
ddu_slice,timed_endpoints,17338
ddu_slice,wire_length_um,207022
ddu_top,bench_hot_keys_per_cycle,4
ddu_top,bench_miss_latency_cycles,13
ddu_top,bench_power_from_ns,8728.6
ddu_top,bench_power_to_ns,9839.6
ddu_top,bench_uniform_keys_per_cycle,4
ddu_top,cell_area_um2,19551
ddu_top,core_area_um2,210758
ddu_top,die_area_um2,210886
ddu_top,excepted_endpoints,1012
ddu_top,exceptions,14
ddu_top,hold_slack_ns,0.005029
ddu_top,max_delays_ns,11.111
ddu_top,period_ns,1.111
ddu_top,power_mw,202.726
ddu_top,setup_slack_ns,0.021309
ddu_top,synth_cells,112147
ddu_top,timed_endpoints,82488
ddu_top,wire_length_um,1.12222e+06
