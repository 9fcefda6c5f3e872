name,figure,value
vcache_slice,bench_attr_beats_behind_earlier,1467
vcache_slice,bench_attr_latency_cycles,8
vcache_slice,bench_attr_latency_max_cycles,9
vcache_slice,bench_attr_latency_mean_cycles,9
vcache_slice,bench_beat_per_cycle,1
vcache_slice,bench_long_run_tri_per_cycle,0.5391
vcache_slice,bench_peak_tri_per_cycle,0.6497
vcache_slice,bench_power_up_tri_per_cycle,1
vcache_slice,bench_tri_per_cycle,1
vcache_slice,cell_area_um2,12765.1
vcache_slice,core_area_um2,45853.5
vcache_slice,die_area_um2,45853.5
vcache_slice,excepted_endpoints,0
vcache_slice,exceptions,2
vcache_slice,hold_slack_ns,0.001628
vcache_slice,period_ns,0.714
vcache_slice,power_mw,75.5693
vcache_slice,setup_slack_ns,0.002982
vcache_slice,synth_cells,71535
vcache_slice,timed_endpoints,67012
vcache_slice,wire_length_um,1.16464e+06
