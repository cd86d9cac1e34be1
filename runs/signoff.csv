name,figure,value
hudson_lsu-base,bench_cycles,16004
hudson_lsu-base,bench_load_latency_cycles,10
hudson_lsu-base,bench_stream_accesses_per_cycle,4
hudson_lsu-base,bench_stream_end_ns,11347.2
hudson_lsu-base,bench_stream_start_ns,5280
hudson_lsu-base,cell_area_um2,2588.15
hudson_lsu-base,core_area_um2,81904.4
hudson_lsu-base,die_area_um2,83224.6
hudson_lsu-base,excepted_endpoints,224
hudson_lsu-base,exceptions,8
hudson_lsu-base,hold_slack_ns,0.011505
hudson_lsu-base,max_delays_ns,1.111
hudson_lsu-base,period_ns,1.111
hudson_lsu-base,power_mw,92.7094
hudson_lsu-base,setup_slack_ns,0.072557
hudson_lsu-base,synth_cells,6518
hudson_lsu-base,timed_endpoints,25218
hudson_lsu-base,wire_length_um,643850
hudson_lsu-eco,bench_cycles,16004
hudson_lsu-eco,bench_load_latency_cycles,10
hudson_lsu-eco,bench_stream_accesses_per_cycle,4
hudson_lsu-eco,bench_stream_end_ns,11347.2
hudson_lsu-eco,bench_stream_start_ns,5280
hudson_lsu-eco,cell_area_um2,2588.15
hudson_lsu-eco,core_area_um2,81904.4
hudson_lsu-eco,die_area_um2,83224.6
hudson_lsu-eco,excepted_endpoints,224
hudson_lsu-eco,exceptions,8
hudson_lsu-eco,hold_slack_ns,0.011505
hudson_lsu-eco,max_delays_ns,1.111
hudson_lsu-eco,period_ns,1.111
hudson_lsu-eco,power_mw,92.7256
hudson_lsu-eco,setup_slack_ns,0.072557
hudson_lsu-eco,synth_cells,6518
hudson_lsu-eco,timed_endpoints,25220
hudson_lsu-eco,wire_length_um,643850
lsu_bank-base,bench_cycles,16004
lsu_bank-base,bench_load_latency_cycles,10
lsu_bank-base,bench_stream_accesses_per_cycle,4
lsu_bank-base,bench_stream_end_ns,11347.2
lsu_bank-base,bench_stream_start_ns,5280
lsu_bank-base,cell_area_um2,2520.3
lsu_bank-base,core_area_um2,4690.91
lsu_bank-base,die_area_um2,8151.74
lsu_bank-base,excepted_endpoints,0
lsu_bank-base,exceptions,2
lsu_bank-base,hold_slack_ns,0.008974
lsu_bank-base,period_ns,1.111
lsu_bank-base,power_mw,20.262
lsu_bank-base,setup_slack_ns,0.028132
lsu_bank-base,synth_cells,11469
lsu_bank-base,timed_endpoints,16220
lsu_bank-base,wire_length_um,182180
lsu_bank-eco,bench_cycles,16004
lsu_bank-eco,bench_load_latency_cycles,10
lsu_bank-eco,bench_stream_accesses_per_cycle,4
lsu_bank-eco,bench_stream_end_ns,11347.2
lsu_bank-eco,bench_stream_start_ns,5280
lsu_bank-eco,cell_area_um2,2520.3
lsu_bank-eco,core_area_um2,4690.91
lsu_bank-eco,die_area_um2,8151.74
lsu_bank-eco,excepted_endpoints,0
lsu_bank-eco,exceptions,2
lsu_bank-eco,hold_slack_ns,0.008974
lsu_bank-eco,period_ns,1.111
lsu_bank-eco,power_mw,20.262
lsu_bank-eco,setup_slack_ns,0.028132
lsu_bank-eco,synth_cells,11469
lsu_bank-eco,timed_endpoints,16220
lsu_bank-eco,wire_length_um,182180
lsu_req-base,bench_cycles,16004
lsu_req-base,bench_load_latency_cycles,10
lsu_req-base,bench_stream_accesses_per_cycle,4
lsu_req-base,bench_stream_end_ns,11347.2
lsu_req-base,bench_stream_start_ns,5280
lsu_req-base,cell_area_um2,7305.19
lsu_req-base,core_area_um2,14422.3
lsu_req-base,die_area_um2,15139.9
lsu_req-base,excepted_endpoints,284
lsu_req-base,exceptions,8
lsu_req-base,hold_slack_ns,0.006651
lsu_req-base,max_delays_ns,1.111
lsu_req-base,period_ns,1.111
lsu_req-base,power_mw,6.80131
lsu_req-base,setup_slack_ns,0.001885
lsu_req-base,synth_cells,34888
lsu_req-base,timed_endpoints,42526
lsu_req-base,wire_length_um,736390
lsu_req-eco,bench_cycles,16004
lsu_req-eco,bench_load_latency_cycles,10
lsu_req-eco,bench_stream_accesses_per_cycle,4
lsu_req-eco,bench_stream_end_ns,11347.2
lsu_req-eco,bench_stream_start_ns,5280
lsu_req-eco,cell_area_um2,7331.16
lsu_req-eco,core_area_um2,14422.3
lsu_req-eco,die_area_um2,15139.9
lsu_req-eco,excepted_endpoints,288
lsu_req-eco,exceptions,8
lsu_req-eco,hold_slack_ns,0.004267
lsu_req-eco,max_delays_ns,1.111
lsu_req-eco,period_ns,1.111
lsu_req-eco,power_mw,6.81756
lsu_req-eco,setup_slack_ns,0.004443
lsu_req-eco,synth_cells,35033
lsu_req-eco,timed_endpoints,42558
lsu_req-eco,wire_length_um,738163
