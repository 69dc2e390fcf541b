name,figure,value
agg_slice,bench_cycles,4319
agg_slice,bench_peak_gelem_per_s,75.206
agg_slice,bench_pull_latency_cycles,14
agg_slice,bench_pull_rate_per_cycle,1
agg_slice,bench_steady_end_ns,2335.1
agg_slice,bench_steady_start_ns,462.9
agg_slice,cell_area_um2,6336.64
agg_slice,core_area_um2,27804.6
agg_slice,die_area_um2,28534.8
agg_slice,excepted_endpoints,3364
agg_slice,exceptions,9
agg_slice,hold_slack_ns,0.014502
agg_slice,max_delays_ns,10.851
agg_slice,period_ns,0.851
agg_slice,power_mw,160.769
agg_slice,setup_slack_ns,0.009024
agg_slice,synth_cells,29693
agg_slice,timed_endpoints,38400
agg_slice,wire_length_um,422561
agg_slice_b0,bench_cycles,4319
agg_slice_b0,bench_peak_gelem_per_s,75.206
agg_slice_b0,bench_pull_latency_cycles,14
agg_slice_b0,bench_pull_rate_per_cycle,1
agg_slice_b0,bench_steady_end_ns,2335.1
agg_slice_b0,bench_steady_start_ns,462.9
agg_slice_b0,cell_area_um2,6337.96
agg_slice_b0,core_area_um2,27804.6
agg_slice_b0,die_area_um2,28534.8
agg_slice_b0,excepted_endpoints,3364
agg_slice_b0,exceptions,9
agg_slice_b0,hold_slack_ns,0.009538
agg_slice_b0,max_delays_ns,10.851
agg_slice_b0,period_ns,0.851
agg_slice_b0,power_mw,160.771
agg_slice_b0,setup_slack_ns,0.005812
agg_slice_b0,synth_cells,29693
agg_slice_b0,timed_endpoints,38400
agg_slice_b0,wire_length_um,422514
