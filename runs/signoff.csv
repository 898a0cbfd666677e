name,figure,value
clownfish,bench_assigner_cycles,46928
clownfish,bench_column_cycles,150
clownfish,bench_workload_end_ns,1.22265e+06
clownfish,bench_workload_start_ns,179742
clownfish,cell_area_um2,855851
clownfish,core_area_um2,2.71656e+06
clownfish,die_area_um2,5.80328e+06
clownfish,excepted_endpoints,850
clownfish,exceptions,23
clownfish,hold_slack_ns,0.044241
clownfish,max_delays_ns,81.8956
clownfish,multicycles,1
clownfish,period_ns,8.6956
clownfish,power_mw,38.8494
clownfish,setup_slack_ns,0.21798
clownfish,synth_cells,34289
clownfish,timed_endpoints,86991
clownfish,wire_length_um,2.45977e+06
