name,figure,value
agg_slice,bench_cycles,4319
agg_slice,bench_peak_gelem_per_s,75.206
agg_slice,bench_pull_latency_cycles,15
agg_slice,bench_pull_rate_per_cycle,1
agg_slice,bench_steady_end_ns,2335.1
agg_slice,bench_steady_start_ns,462.9
agg_slice,cell_area_um2,6393.72
agg_slice,core_area_um2,27804.6
agg_slice,die_area_um2,28534.8
agg_slice,excepted_endpoints,3364
agg_slice,exceptions,9
agg_slice,hold_slack_ns,0.012241
agg_slice,max_delays_ns,10.851
agg_slice,period_ns,0.851
agg_slice,power_mw,161.085
agg_slice,setup_slack_ns,0.008464
agg_slice,synth_cells,29337
agg_slice,timed_endpoints,38400
agg_slice,wire_length_um,422730
agg_slice_b0,bench_cycles,4319
agg_slice_b0,bench_peak_gelem_per_s,75.206
agg_slice_b0,bench_pull_latency_cycles,15
agg_slice_b0,bench_pull_rate_per_cycle,1
agg_slice_b0,bench_steady_end_ns,2335.1
agg_slice_b0,bench_steady_start_ns,462.9
agg_slice_b0,cell_area_um2,6395.17
agg_slice_b0,core_area_um2,27804.6
agg_slice_b0,die_area_um2,28534.8
agg_slice_b0,excepted_endpoints,3364
agg_slice_b0,exceptions,9
agg_slice_b0,hold_slack_ns,0.007222
agg_slice_b0,max_delays_ns,10.851
agg_slice_b0,period_ns,0.851
agg_slice_b0,power_mw,161.088
agg_slice_b0,setup_slack_ns,0.008982
agg_slice_b0,synth_cells,29337
agg_slice_b0,timed_endpoints,38400
agg_slice_b0,wire_length_um,422729
kanawha_agg,bench_cycles,4319
kanawha_agg,bench_peak_gelem_per_s,75.206
kanawha_agg,bench_pull_latency_cycles,15
kanawha_agg,bench_pull_rate_per_cycle,1
kanawha_agg,bench_steady_end_ns,2335.1
kanawha_agg,bench_steady_start_ns,462.9
kanawha_agg,cell_area_um2,35932.2
kanawha_agg,core_area_um2,229552
kanawha_agg,die_area_um2,231731
kanawha_agg,excepted_endpoints,110006
kanawha_agg,exceptions,11
kanawha_agg,hold_slack_ns,0.001646
kanawha_agg,max_delays_ns,10.851
kanawha_agg,period_ns,0.851
kanawha_agg,power_mw,734.162
kanawha_agg,setup_slack_ns,0.003906
kanawha_agg,synth_cells,103227
kanawha_agg,timed_endpoints,283073
kanawha_agg,wire_length_um,2.94141e+06
kanawha_agg_b0,bench_cycles,4319
kanawha_agg_b0,bench_peak_gelem_per_s,75.206
kanawha_agg_b0,bench_pull_latency_cycles,15
kanawha_agg_b0,bench_pull_rate_per_cycle,1
kanawha_agg_b0,bench_steady_end_ns,2335.1
kanawha_agg_b0,bench_steady_start_ns,462.9
kanawha_agg_b0,cell_area_um2,35988.9
kanawha_agg_b0,core_area_um2,229552
kanawha_agg_b0,die_area_um2,231731
kanawha_agg_b0,excepted_endpoints,110006
kanawha_agg_b0,exceptions,11
kanawha_agg_b0,hold_slack_ns,0.002375
kanawha_agg_b0,max_delays_ns,10.851
kanawha_agg_b0,period_ns,0.851
kanawha_agg_b0,power_mw,734.221
kanawha_agg_b0,setup_slack_ns,0.004633
kanawha_agg_b0,synth_cells,103227
kanawha_agg_b0,timed_endpoints,283073
kanawha_agg_b0,wire_length_um,2.93679e+06
