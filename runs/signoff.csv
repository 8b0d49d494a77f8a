name,figure,value
weywot_xbar,bench_broadcast_cell_interval,8
weywot_xbar,bench_cell_interval,8
weywot_xbar,bench_reserved_flood_latency,20
weywot_xbar,bench_reserved_latency,12
weywot_xbar,bench_reserved_latency_stripped,11
weywot_xbar,bench_reserved_latency_unstripped,12
weywot_xbar,bench_reserved_odd_latency,14
weywot_xbar,bench_workload_end_ns,3280.4
weywot_xbar,bench_workload_start_ns,1199.8
weywot_xbar,cell_area_um2,25579.8
weywot_xbar,core_area_um2,56708
weywot_xbar,die_area_um2,58003.9
weywot_xbar,excepted_endpoints,27192
weywot_xbar,exceptions,6
weywot_xbar,hold_slack_ns,0.001312
weywot_xbar,max_delays_ns,1.6835
weywot_xbar,period_ns,0.84175
weywot_xbar,power_mw,111.43
weywot_xbar,setup_slack_ns,0.003675
weywot_xbar,synth_cells,164103
weywot_xbar,timed_endpoints,112558
weywot_xbar,wire_length_um,1.46665e+06
