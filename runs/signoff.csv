name,figure,value
xbar_port,bench_idle_latency_cycles,12
xbar_port,bench_line_rate_gbyte_s,62.879
xbar_port,bench_multicast_rate_gbyte_s,62.993
xbar_port,cell_area_um2,4558.61
xbar_port,core_area_um2,6824.31
xbar_port,die_area_um2,7244.22
xbar_port,excepted_endpoints,12
xbar_port,exceptions,11
xbar_port,hold_slack_ns,0.005298
xbar_port,max_delays_ns,1
xbar_port,multicycles,3
xbar_port,period_ns,1
xbar_port,power_mw,14.3921
xbar_port,setup_slack_ns,0.032128
xbar_port,synth_cells,19687
xbar_port,timed_endpoints,38717
xbar_port,wire_length_um,200625
xbar_top,bench_idle_latency_cycles,12
xbar_top,bench_line_rate_gbyte_s,62.879
xbar_top,bench_multicast_rate_gbyte_s,62.993
xbar_top,cell_area_um2,12558.7
xbar_top,core_area_um2,77668.6
xbar_top,die_area_um2,78885
xbar_top,excepted_endpoints,17527
xbar_top,exceptions,14
xbar_top,hold_slack_ns,0.00422
xbar_top,max_delays_ns,2
xbar_top,multicycles,10
xbar_top,period_ns,1
xbar_top,power_mw,351.376
xbar_top,setup_slack_ns,0.018128
xbar_top,synth_cells,48081
xbar_top,timed_endpoints,65284
xbar_top,wire_length_um,1.16967e+06
