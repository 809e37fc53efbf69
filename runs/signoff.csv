name,figure,value
cull_slice,bench_idle_latency_cycles,19
cull_slice,bench_lookup_tested_per_cycle,3.336
cull_slice,bench_nocull_tested_per_cycle,2.169
cull_slice,bench_random_tested_per_cycle,3.877
cull_slice,bench_tested_per_cycle,4
cull_slice,bench_workload_updates_per_cycle,1
cull_slice,cell_area_um2,5792.9
cull_slice,core_area_um2,12170.2
cull_slice,die_area_um2,12653.1
cull_slice,excepted_endpoints,0
cull_slice,exceptions,4
cull_slice,hold_slack_ns,0.00507
cull_slice,period_ns,0.952
cull_slice,power_mw,30.0522
cull_slice,setup_slack_ns,0.015782
cull_slice,synth_cells,31534
cull_slice,timed_endpoints,30044
cull_slice,wire_length_um,360440
cull_unit,bench_idle_latency_cycles,19
cull_unit,bench_lookup_tested_per_cycle,3.336
cull_unit,bench_nocull_tested_per_cycle,2.169
cull_unit,bench_random_tested_per_cycle,3.877
cull_unit,bench_tested_per_cycle,4
cull_unit,bench_workload_updates_per_cycle,1
cull_unit,cell_area_um2,6081.94
cull_unit,core_area_um2,69604.2
cull_unit,die_area_um2,69604.2
cull_unit,excepted_endpoints,0
cull_unit,exceptions,6
cull_unit,hold_slack_ns,0.003204
cull_unit,period_ns,0.952
cull_unit,power_mw,215.265
cull_unit,setup_slack_ns,0
cull_unit,synth_cells,38498
cull_unit,timed_endpoints,31346
cull_unit,wire_length_um,505732
