name,figure,value
cull_slice,bench_idle_latency_cycles,19
cull_slice,bench_lookup_tested_per_cycle,4
cull_slice,bench_nocull_tested_per_cycle,2.175
cull_slice,bench_random_tested_per_cycle,4
cull_slice,bench_tested_per_cycle,4
cull_slice,bench_workload_updates_per_cycle,1
cull_slice,cell_area_um2,6266.21
cull_slice,core_area_um2,12499.1
cull_slice,die_area_um2,12988.6
cull_slice,excepted_endpoints,0
cull_slice,exceptions,3
cull_slice,hold_slack_ns,0.006829
cull_slice,period_ns,0.952
cull_slice,power_mw,31.2326
cull_slice,setup_slack_ns,0.01323
cull_slice,synth_cells,33559
cull_slice,timed_endpoints,40826
cull_slice,wire_length_um,384066
cull_unit,bench_idle_latency_cycles,19
cull_unit,bench_lookup_tested_per_cycle,4
cull_unit,bench_nocull_tested_per_cycle,2.175
cull_unit,bench_random_tested_per_cycle,4
cull_unit,bench_tested_per_cycle,4
cull_unit,bench_workload_updates_per_cycle,1
cull_unit,cell_area_um2,6088.64
cull_unit,core_area_um2,71144.8
cull_unit,die_area_um2,71144.8
cull_unit,excepted_endpoints,0
cull_unit,exceptions,3
cull_unit,hold_slack_ns,0.00524
cull_unit,period_ns,0.952
cull_unit,power_mw,220.603
cull_unit,setup_slack_ns,0.012259
cull_unit,synth_cells,38668
cull_unit,timed_endpoints,38333
cull_unit,wire_length_um,497710
