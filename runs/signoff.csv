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
