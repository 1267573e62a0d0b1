name,figure,value
quail_aeq,bench_cycles,17127
quail_aeq,bench_symbol_cycles,4
quail_aeq,bench_workload_end_ns,121852
quail_aeq,bench_workload_start_ns,8604.1
quail_aeq,cell_area_um2,1.05765e+06
quail_aeq,core_area_um2,4.90284e+06
quail_aeq,die_area_um2,5.00094e+06
quail_aeq,excepted_endpoints,11574
quail_aeq,exceptions,16
quail_aeq,hold_slack_ns,0.050219
quail_aeq,max_delays_ns,67.518
quail_aeq,period_ns,7.518
quail_aeq,power_mw,44.8584
quail_aeq,setup_slack_ns,0.052878
quail_aeq,synth_cells,60730
quail_aeq,timed_endpoints,38266
quail_aeq,wire_length_um,4.01602e+06
