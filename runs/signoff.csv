name,figure,value
osux_port,bench_core_reset_access_margin_ns,30.4
osux_port,bench_isolated_latency_max_ns,61.96
osux_port,bench_isolated_latency_min_ns,52.8
osux_port,bench_port_cycles_per_frame,12
osux_port,bench_workload_from_ns,3656.3
osux_port,bench_workload_to_ns,6953.9
osux_port,cell_area_um2,4131.81
osux_port,core_area_um2,6162.32
osux_port,die_area_um2,6525.31
osux_port,excepted_endpoints,1228
osux_port,exceptions,25
osux_port,hold_slack_ns,0.004601
osux_port,max_delays_ns,8.7407
osux_port,period_ns,0.7407
osux_port,power_mw,6.75858
osux_port,setup_slack_ns,0.069825
osux_port,synth_cells,14872
osux_port,timed_endpoints,57911
osux_port,wire_length_um,135226
osux_top,bench_core_reset_access_margin_ns,30.4
osux_top,bench_enqueue_rate_aborts,0
osux_top,bench_enqueue_rate_full_drops,0
osux_top,bench_enqueue_rate_held,124
osux_top,bench_enqueue_rate_limit_drops,0
osux_top,bench_enqueue_rate_sent,124
osux_top,bench_fan_in_aborts,0
osux_top,bench_fan_in_full_drops,0
osux_top,bench_fan_in_limit_drops,0
osux_top,bench_fan_in_sent,336
osux_top,bench_held_slots_ingress_losses,0
osux_top,bench_isolated_latency_max_ns,61.96
osux_top,bench_isolated_latency_min_ns,52.8
osux_top,bench_port_cycles_per_frame,12
osux_top,bench_workload_from_ns,3656.3
osux_top,bench_workload_to_ns,6953.9
osux_top,cell_area_um2,27602.5
osux_top,core_area_um2,197126
osux_top,die_area_um2,199090
osux_top,excepted_endpoints,1124
osux_top,exceptions,62
osux_top,hold_slack_ns,0.007447
osux_top,max_delays_ns,19.8855
osux_top,period_ns,0.7407
osux_top,power_mw,454.747
osux_top,setup_slack_ns,0.019424
osux_top,synth_cells,105804
osux_top,timed_endpoints,241222
osux_top,wire_length_um,2.59124e+06
