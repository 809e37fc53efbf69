name,figure,value
cull_slice,bench_idle_latency_cycles,19
cull_slice,bench_lookup_tested_per_cycle,3.336
cull_slice,bench_nocull_tested_per_cycle,2.169
cull_slice,bench_random_tested_per_cycle,3.877
cull_slice,bench_tested_per_cycle,4
cull_slice,bench_workload_updates_per_cycle,1
cull_slice,cell_area_um2,5827.7
cull_slice,core_area_um2,12170.2
cull_slice,die_area_um2,12653.1
cull_slice,excepted_endpoints,0
cull_slice,exceptions,3
cull_slice,hold_slack_ns,0.005177
cull_slice,period_ns,0.952
cull_slice,power_mw,30.9407
cull_slice,setup_slack_ns,0.018519
cull_slice,synth_cells,31824
cull_slice,timed_endpoints,37404
cull_slice,wire_length_um,361605
cull_unit,bench_idle_latency_cycles,19
cull_unit,bench_lookup_tested_per_cycle,3.336
cull_unit,bench_nocull_tested_per_cycle,2.169
cull_unit,bench_random_tested_per_cycle,3.877
cull_unit,bench_tested_per_cycle,4
cull_unit,bench_workload_updates_per_cycle,1
cull_unit,cell_area_um2,6086.25
cull_unit,core_area_um2,69604.2
cull_unit,die_area_um2,69604.2
cull_unit,excepted_endpoints,0
cull_unit,exceptions,5
cull_unit,hold_slack_ns,0.005009
cull_unit,period_ns,0.952
cull_unit,power_mw,219.578
cull_unit,setup_slack_ns,0.01196
cull_unit,synth_cells,38668
cull_unit,timed_endpoints,38301
cull_unit,wire_length_um,500990
