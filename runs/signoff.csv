name,figure,value
clownfish,bench_assigner_cycles,53365
clownfish,bench_column_cycles,138
clownfish,bench_workload_end_ns,1.2258e+06
clownfish,bench_workload_start_ns,179742
clownfish,cell_area_um2,835849
clownfish,core_area_um2,2.71656e+06
clownfish,die_area_um2,5.80328e+06
clownfish,excepted_endpoints,893
clownfish,exceptions,23
clownfish,hold_slack_ns,0.049963
clownfish,max_delays_ns,81.8956
clownfish,multicycles,1
clownfish,period_ns,8.6956
clownfish,power_mw,38.7568
clownfish,setup_slack_ns,0.073571
clownfish,synth_cells,30627
clownfish,timed_endpoints,85435
clownfish,wire_length_um,2.39675e+06
