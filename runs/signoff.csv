name,figure,value
rfa,bench_client_gbps,442.6
rfa,bench_drop_400_end_ns,8433.9
rfa,bench_drop_400_start_ns,7433.9
rfa,bench_drop_quad_end_ns,11461
rfa,bench_drop_quad_start_ns,10461
rfa,bench_idle_end_ns,5471.4
rfa,bench_idle_start_ns,3371.4
rfa,bench_latency_cycles,19.38
rfa,bench_load_end_ns,3074.4
rfa,bench_load_start_ns,874.4
rfa,cell_area_um2,8874.41
rfa,core_area_um2,20185.3
rfa,die_area_um2,22119.6
rfa,excepted_endpoints,4150
rfa,exceptions,82
rfa,hold_slack_ns,0.009684
rfa,max_delays_ns,20.064
rfa,period_ns,1
rfa,power_mw,102.137
rfa,setup_slack_ns,0.008179
rfa,synth_cells,55525
rfa,timed_endpoints,65812
rfa,wire_length_um,476098
rfa_eco1,bench_client_gbps,442.6
rfa_eco1,bench_drop_400_end_ns,8433.9
rfa_eco1,bench_drop_400_start_ns,7433.9
rfa_eco1,bench_drop_quad_end_ns,11452.5
rfa_eco1,bench_drop_quad_start_ns,10452.5
rfa_eco1,bench_idle_end_ns,5470.4
rfa_eco1,bench_idle_start_ns,3370.4
rfa_eco1,bench_latency_cycles,18.38
rfa_eco1,bench_load_end_ns,3074.4
rfa_eco1,bench_load_start_ns,874.4
rfa_eco1,cell_area_um2,8877.06
rfa_eco1,core_area_um2,20185.3
rfa_eco1,die_area_um2,22119.6
rfa_eco1,excepted_endpoints,4150
rfa_eco1,exceptions,82
rfa_eco1,hold_slack_ns,0.010699
rfa_eco1,max_delays_ns,20.064
rfa_eco1,period_ns,1
rfa_eco1,power_mw,102.139
rfa_eco1,setup_slack_ns,0.007891
rfa_eco1,synth_cells,55464
rfa_eco1,timed_endpoints,65812
rfa_eco1,wire_length_um,476203
rfa_eco2,bench_client_gbps,442.6
rfa_eco2,bench_drop_400_end_ns,8433.9
rfa_eco2,bench_drop_400_start_ns,7433.9
rfa_eco2,bench_drop_quad_end_ns,11452.5
rfa_eco2,bench_drop_quad_start_ns,10452.5
rfa_eco2,bench_idle_end_ns,5470.4
rfa_eco2,bench_idle_start_ns,3370.4
rfa_eco2,bench_latency_cycles,18.38
rfa_eco2,bench_load_end_ns,3074.4
rfa_eco2,bench_load_start_ns,874.4
rfa_eco2,cell_area_um2,8980.27
rfa_eco2,core_area_um2,20185.3
rfa_eco2,die_area_um2,22119.6
rfa_eco2,excepted_endpoints,4150
rfa_eco2,exceptions,82
rfa_eco2,hold_slack_ns,0.009224
rfa_eco2,max_delays_ns,20.064
rfa_eco2,period_ns,1
rfa_eco2,power_mw,102.155
rfa_eco2,setup_slack_ns,0.007833
rfa_eco2,synth_cells,55477
rfa_eco2,timed_endpoints,65812
rfa_eco2,wire_length_um,477046
rfa_eco3,bench_client_gbps,442.4
rfa_eco3,bench_drop_400_end_ns,8425.4
rfa_eco3,bench_drop_400_start_ns,7425.4
rfa_eco3,bench_drop_quad_end_ns,11533.3
rfa_eco3,bench_drop_quad_start_ns,10533.3
rfa_eco3,bench_idle_end_ns,5463.4
rfa_eco3,bench_idle_start_ns,3363.4
rfa_eco3,bench_latency_cycles,18.29
rfa_eco3,bench_load_end_ns,3066.9
rfa_eco3,bench_load_start_ns,866.9
rfa_eco3,cell_area_um2,8992.54
rfa_eco3,core_area_um2,20185.3
rfa_eco3,die_area_um2,22119.6
rfa_eco3,excepted_endpoints,24686
rfa_eco3,exceptions,91
rfa_eco3,hold_slack_ns,0.008025
rfa_eco3,max_delays_ns,31.894
rfa_eco3,period_ns,1
rfa_eco3,power_mw,102.167
rfa_eco3,setup_slack_ns,0.006956
rfa_eco3,synth_cells,55449
rfa_eco3,timed_endpoints,76187
rfa_eco3,wire_length_um,480464
