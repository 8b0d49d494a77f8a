name,figure,value
weywot_xbar,bench_broadcast_cell_interval,8
weywot_xbar,bench_cell_interval,8
weywot_xbar,bench_reserved_flood_latency,19
weywot_xbar,bench_reserved_latency,12
weywot_xbar,bench_reserved_latency_stripped,10
weywot_xbar,bench_reserved_latency_unstripped,12
weywot_xbar,bench_reserved_odd_latency,13
weywot_xbar,bench_workload_end_ns,3277.1
weywot_xbar,bench_workload_start_ns,1199.8
weywot_xbar,cell_area_um2,25610.7
weywot_xbar,core_area_um2,56708
weywot_xbar,die_area_um2,58003.9
weywot_xbar,excepted_endpoints,26860
weywot_xbar,exceptions,6
weywot_xbar,hold_slack_ns,0.000763
weywot_xbar,max_delays_ns,1.6835
weywot_xbar,period_ns,0.84175
weywot_xbar,power_mw,114.166
weywot_xbar,setup_slack_ns,0.00372
weywot_xbar,synth_cells,163793
weywot_xbar,timed_endpoints,111220
weywot_xbar,wire_length_um,1.46481e+06
