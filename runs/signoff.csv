name,figure,value
hudson_lsu,bench_cycles,16004
hudson_lsu,bench_load_latency_cycles,10
hudson_lsu,bench_stream_accesses_per_cycle,4
hudson_lsu,bench_stream_end_ns,11347.2
hudson_lsu,bench_stream_start_ns,5280
hudson_lsu,cell_area_um2,2588.15
hudson_lsu,core_area_um2,81904.4
hudson_lsu,die_area_um2,83224.6
hudson_lsu,excepted_endpoints,224
hudson_lsu,exceptions,8
hudson_lsu,hold_slack_ns,0.011505
hudson_lsu,max_delays_ns,1.111
hudson_lsu,period_ns,1.111
hudson_lsu,power_mw,92.7094
hudson_lsu,setup_slack_ns,0.072557
hudson_lsu,synth_cells,6518
hudson_lsu,timed_endpoints,25218
hudson_lsu,wire_length_um,643850
lsu_bank,bench_cycles,16004
lsu_bank,bench_load_latency_cycles,10
lsu_bank,bench_stream_accesses_per_cycle,4
lsu_bank,bench_stream_end_ns,11347.2
lsu_bank,bench_stream_start_ns,5280
lsu_bank,cell_area_um2,2520.3
lsu_bank,core_area_um2,4690.91
lsu_bank,die_area_um2,8151.74
lsu_bank,excepted_endpoints,0
lsu_bank,exceptions,2
lsu_bank,hold_slack_ns,0.008974
lsu_bank,period_ns,1.111
lsu_bank,power_mw,20.262
lsu_bank,setup_slack_ns,0.028132
lsu_bank,synth_cells,11469
lsu_bank,timed_endpoints,16220
lsu_bank,wire_length_um,182180
lsu_req,bench_cycles,16004
lsu_req,bench_load_latency_cycles,10
lsu_req,bench_stream_accesses_per_cycle,4
lsu_req,bench_stream_end_ns,11347.2
lsu_req,bench_stream_start_ns,5280
lsu_req,cell_area_um2,7305.19
lsu_req,core_area_um2,14422.3
lsu_req,die_area_um2,15139.9
lsu_req,excepted_endpoints,284
lsu_req,exceptions,8
lsu_req,hold_slack_ns,0.006651
lsu_req,max_delays_ns,1.111
lsu_req,period_ns,1.111
lsu_req,power_mw,6.80131
lsu_req,setup_slack_ns,0.001885
lsu_req,synth_cells,34888
lsu_req,timed_endpoints,42526
lsu_req,wire_length_um,736390
