name,figure,value
vcache,bench_attr_beats_behind_earlier,0
vcache,bench_attr_latency_cycles,8
vcache,bench_attr_latency_max_cycles,8
vcache,bench_attr_latency_mean_cycles,8
vcache,bench_beat_per_cycle,1
vcache,bench_directed_attr_latency_cycles,8
vcache,bench_long_run_tri_per_cycle,0.538
vcache,bench_peak_tri_per_cycle,0.6497
vcache,bench_power_up_tri_per_cycle,1
vcache,bench_runs_of_1_shade_24_beat_per_cycle,1
vcache,bench_runs_of_1_shade_24_tri_per_cycle,1
vcache,bench_runs_of_1_shade_64_beat_per_cycle,1
vcache,bench_runs_of_1_shade_64_tri_per_cycle,1
vcache,bench_runs_of_2_shade_64_beat_per_cycle,1
vcache,bench_runs_of_2_shade_64_tri_per_cycle,1
vcache,bench_tri_per_cycle,1
vcache,cell_area_um2,17271.8
vcache,core_area_um2,261407
vcache,die_area_um2,263782
vcache,excepted_endpoints,3882
vcache,exceptions,6
vcache,hold_slack_ns,0.004842
vcache,max_delays_ns,0.714
vcache,period_ns,0.714
vcache,power_mw,365.642
vcache,setup_slack_ns,0.005363
vcache,synth_cells,68367
vcache,timed_endpoints,167533
vcache,wire_length_um,1.90621e+06
vcache_slice,bench_attr_beats_behind_earlier,0
vcache_slice,bench_attr_latency_cycles,8
vcache_slice,bench_attr_latency_max_cycles,8
vcache_slice,bench_attr_latency_mean_cycles,8
vcache_slice,bench_beat_per_cycle,1
vcache_slice,bench_directed_attr_latency_cycles,8
vcache_slice,bench_long_run_tri_per_cycle,0.538
vcache_slice,bench_peak_tri_per_cycle,0.6497
vcache_slice,bench_power_up_tri_per_cycle,1
vcache_slice,bench_runs_of_1_shade_24_beat_per_cycle,1
vcache_slice,bench_runs_of_1_shade_24_tri_per_cycle,1
vcache_slice,bench_runs_of_1_shade_64_beat_per_cycle,1
vcache_slice,bench_runs_of_1_shade_64_tri_per_cycle,1
vcache_slice,bench_runs_of_2_shade_64_beat_per_cycle,1
vcache_slice,bench_runs_of_2_shade_64_tri_per_cycle,1
vcache_slice,bench_tri_per_cycle,1
vcache_slice,cell_area_um2,12830.5
vcache_slice,core_area_um2,45853.5
vcache_slice,die_area_um2,45853.5
vcache_slice,excepted_endpoints,0
vcache_slice,exceptions,2
vcache_slice,hold_slack_ns,0.004203
vcache_slice,period_ns,0.714
vcache_slice,power_mw,76.3588
vcache_slice,setup_slack_ns,0.006418
vcache_slice,synth_cells,71087
vcache_slice,timed_endpoints,67024
vcache_slice,wire_length_um,1.15788e+06
