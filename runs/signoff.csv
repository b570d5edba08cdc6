name,figure,value
mayenne,bench_stream_gbps,120
mayenne,cell_area_um2,7403.9
mayenne,core_area_um2,32245.2
mayenne,die_area_um2,33032.2
mayenne,excepted_endpoints,1348
mayenne,exceptions,31
mayenne,hold_slack_ns,0.010121
mayenne,max_delays_ns,1
mayenne,period_ns,1
mayenne,power_mw,68.8207
mayenne,setup_slack_ns,0.083806
mayenne,synth_cells,33671
mayenne,timed_endpoints,46600
mayenne,wire_length_um,360045
mayenne_1100,bench_stream_gbps,120
mayenne_1100,cell_area_um2,7267.12
mayenne_1100,core_area_um2,32245.2
mayenne_1100,die_area_um2,33032.2
mayenne_1100,excepted_endpoints,1882
mayenne_1100,exceptions,33
mayenne_1100,hold_slack_ns,0.009234
mayenne_1100,max_delays_ns,0.909
mayenne_1100,period_ns,0.909
mayenne_1100,power_mw,71.4769
mayenne_1100,setup_slack_ns,0.076035
mayenne_1100,synth_cells,33630
mayenne_1100,timed_endpoints,46692
mayenne_1100,wire_length_um,345229
mayenne_compact,bench_stream_gbps,120
mayenne_compact,cell_area_um2,7148.81
mayenne_compact,core_area_um2,27102
mayenne_compact,die_area_um2,27823.8
mayenne_compact,excepted_endpoints,1342
mayenne_compact,exceptions,31
mayenne_compact,hold_slack_ns,0.013281
mayenne_compact,max_delays_ns,1
mayenne_compact,period_ns,1
mayenne_compact,power_mw,49.6389
mayenne_compact,setup_slack_ns,0.068074
mayenne_compact,synth_cells,32634
mayenne_compact,timed_endpoints,46832
mayenne_compact,wire_length_um,351339
mayenne_eco1,bench_stream_gbps,120
mayenne_eco1,cell_area_um2,7424.66
mayenne_eco1,core_area_um2,32245.2
mayenne_eco1,die_area_um2,33032.2
mayenne_eco1,excepted_endpoints,1348
mayenne_eco1,exceptions,31
mayenne_eco1,hold_slack_ns,0.010111
mayenne_eco1,max_delays_ns,1
mayenne_eco1,period_ns,1
mayenne_eco1,power_mw,68.8539
mayenne_eco1,setup_slack_ns,0.082834
mayenne_eco1,synth_cells,33737
mayenne_eco1,timed_endpoints,46640
mayenne_eco1,wire_length_um,361601
mayenne_eco2,bench_stream_gbps,120
mayenne_eco2,cell_area_um2,7148.81
mayenne_eco2,core_area_um2,27102
mayenne_eco2,die_area_um2,27823.8
mayenne_eco2,excepted_endpoints,1342
mayenne_eco2,exceptions,31
mayenne_eco2,hold_slack_ns,0.013254
mayenne_eco2,max_delays_ns,1
mayenne_eco2,period_ns,1
mayenne_eco2,power_mw,49.6406
mayenne_eco2,setup_slack_ns,0.068729
mayenne_eco2,synth_cells,32496
mayenne_eco2,timed_endpoints,46834
mayenne_eco2,wire_length_um,351663
mayenne_eco3,bench_stream_gbps,120
mayenne_eco3,cell_area_um2,7531.55
mayenne_eco3,core_area_um2,27102
mayenne_eco3,die_area_um2,27823.8
mayenne_eco3,excepted_endpoints,1346
mayenne_eco3,exceptions,33
mayenne_eco3,hold_slack_ns,0.016325
mayenne_eco3,max_delays_ns,0.909
mayenne_eco3,period_ns,0.909
mayenne_eco3,power_mw,48.5752
mayenne_eco3,setup_slack_ns,0.042662
mayenne_eco3,synth_cells,35997
mayenne_eco3,timed_endpoints,48924
mayenne_eco3,wire_length_um,375365
mayenne_eco4,bench_stream_gbps,120
mayenne_eco4,cell_area_um2,7208.64
mayenne_eco4,core_area_um2,27102
mayenne_eco4,die_area_um2,27823.8
mayenne_eco4,excepted_endpoints,1348
mayenne_eco4,exceptions,33
mayenne_eco4,hold_slack_ns,0.012901
mayenne_eco4,max_delays_ns,1
mayenne_eco4,period_ns,1
mayenne_eco4,power_mw,49.4931
mayenne_eco4,setup_slack_ns,0.074802
mayenne_eco4,synth_cells,32612
mayenne_eco4,timed_endpoints,46860
mayenne_eco4,wire_length_um,365038
mayenne_lp,bench_stream_gbps,120
mayenne_lp,cell_area_um2,7281.98
mayenne_lp,core_area_um2,32245.2
mayenne_lp,die_area_um2,33032.2
mayenne_lp,excepted_endpoints,1342
mayenne_lp,exceptions,31
mayenne_lp,hold_slack_ns,0.012262
mayenne_lp,max_delays_ns,1
mayenne_lp,period_ns,1
mayenne_lp,power_mw,49.3982
mayenne_lp,setup_slack_ns,0.064194
mayenne_lp,synth_cells,32634
mayenne_lp,timed_endpoints,46870
mayenne_lp,wire_length_um,355842
mayenne_wide,bench_stream_gbps,120
mayenne_wide,cell_area_um2,7465.35
mayenne_wide,core_area_um2,27102
mayenne_wide,die_area_um2,27823.8
mayenne_wide,excepted_endpoints,1346
mayenne_wide,exceptions,31
mayenne_wide,hold_slack_ns,0.014367
mayenne_wide,max_delays_ns,1
mayenne_wide,period_ns,1
mayenne_wide,power_mw,47.9966
mayenne_wide,setup_slack_ns,0.122314
mayenne_wide,synth_cells,34964
mayenne_wide,timed_endpoints,48912
mayenne_wide,wire_length_um,362962
mayenne_wide_1100,bench_stream_gbps,120
mayenne_wide_1100,cell_area_um2,7487.49
mayenne_wide_1100,core_area_um2,27102
mayenne_wide_1100,die_area_um2,27823.8
mayenne_wide_1100,excepted_endpoints,1348
mayenne_wide_1100,exceptions,31
mayenne_wide_1100,hold_slack_ns,0.01501
mayenne_wide_1100,max_delays_ns,0.909
mayenne_wide_1100,period_ns,0.909
mayenne_wide_1100,power_mw,48.531
mayenne_wide_1100,setup_slack_ns,0.061509
mayenne_wide_1100,synth_cells,34870
mayenne_wide_1100,timed_endpoints,48902
mayenne_wide_1100,wire_length_um,362096
