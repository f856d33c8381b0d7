name,figure,value
column_pair,bench_contention_throughput_pct,100
column_pair,bench_cycles,3133
column_pair,bench_row_credit_latency_cycles,3
column_pair,bench_slot_reuse_cycles,3
column_pair,bench_throughput_pct,100
column_pair,bench_workload_end_ns,1891.1
column_pair,bench_workload_start_ns,233.1
column_pair,bench_zero_load_latency_cycles,9
column_pair,cell_area_um2,5335.64
column_pair,core_area_um2,29335.4
column_pair,die_area_um2,58569.4
column_pair,excepted_endpoints,0
column_pair,exceptions,2
column_pair,hold_slack_ns,0.010503
column_pair,period_ns,0.94118
column_pair,power_mw,78.4954
column_pair,setup_slack_ns,0.026881
column_pair,synth_cells,21939
column_pair,timed_endpoints,61056
column_pair,wire_length_um,1.11196e+06
xbar_tile,bench_contention_throughput_pct,100
xbar_tile,bench_cycles,3133
xbar_tile,bench_row_credit_latency_cycles,3
xbar_tile,bench_slot_reuse_cycles,3
xbar_tile,bench_throughput_pct,100
xbar_tile,bench_workload_end_ns,1891.1
xbar_tile,bench_workload_start_ns,233.1
xbar_tile,bench_zero_load_latency_cycles,9
xbar_tile,cell_area_um2,7765.95
xbar_tile,core_area_um2,372474
xbar_tile,die_area_um2,377914
xbar_tile,excepted_endpoints,12922
xbar_tile,exceptions,8
xbar_tile,hold_slack_ns,0.007755
xbar_tile,max_delays_ns,0.94118
xbar_tile,period_ns,0.94118
xbar_tile,power_mw,460.952
xbar_tile,setup_slack_ns,0.035882
xbar_tile,synth_cells,31993
xbar_tile,timed_endpoints,78133
xbar_tile,wire_length_um,1.55735e+06
