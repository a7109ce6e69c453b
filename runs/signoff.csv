name,figure,value
ilkn_port,bench_rate_busy_pct,66.67
ilkn_port,bench_uncontended_latency_cycles,12
ilkn_port,bench_uniform_busy_pct,93.98
ilkn_port,bench_workload_end_ns,7406
ilkn_port,bench_workload_start_ns,2078
ilkn_port,cell_area_um2,6560.77
ilkn_port,core_area_um2,13795.2
ilkn_port,die_area_um2,14380.3
ilkn_port,excepted_endpoints,0
ilkn_port,exceptions,4
ilkn_port,hold_slack_ns,-0.0092
ilkn_port,period_ns,0.888
ilkn_port,power_mw,103.588
ilkn_port,setup_slack_ns,-0.086737
ilkn_port,synth_cells,38406
ilkn_port,timed_endpoints,37174
ilkn_port,wire_length_um,484522
ilkn_switch,bench_rate_busy_pct,66.67
ilkn_switch,bench_uncontended_latency_cycles,12
ilkn_switch,bench_uniform_busy_pct,93.98
ilkn_switch,bench_workload_end_ns,7406
ilkn_switch,bench_workload_start_ns,2078
ilkn_switch,cell_area_um2,5821.56
ilkn_switch,core_area_um2,87412.2
ilkn_switch,die_area_um2,88800.8
ilkn_switch,excepted_endpoints,1036
ilkn_switch,exceptions,10
ilkn_switch,hold_slack_ns,-0.013414
ilkn_switch,max_delays_ns,0.888
ilkn_switch,period_ns,0.888
ilkn_switch,power_mw,509.606
ilkn_switch,setup_slack_ns,-0.051681
ilkn_switch,synth_cells,36889
ilkn_switch,timed_endpoints,34075
