name,figure,value
clownfish,bench_assigner_cycles,55121
clownfish,bench_column_cycles,170
clownfish,bench_workload_end_ns,1.24856e+06
clownfish,bench_workload_start_ns,179742
clownfish,cell_area_um2,1.1571e+06
clownfish,core_area_um2,3.02217e+06
clownfish,die_area_um2,6.245e+06
clownfish,excepted_endpoints,1034
clownfish,exceptions,23
clownfish,hold_slack_ns,0.03345
clownfish,max_delays_ns,81.8956
clownfish,multicycles,1
clownfish,period_ns,8.6956
clownfish,power_mw,49.6272
clownfish,setup_slack_ns,0.009783
clownfish,synth_cells,91767
clownfish,timed_endpoints,99399
clownfish,wire_length_um,4.42621e+06
