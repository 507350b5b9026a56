name,figure,value
gsu,bench_conflict_excess_cycles,0
gsu,bench_load_latency_cycles,16
gsu,bench_stream_cycles_per_request,1
gsu,cell_area_um2,6339.76
gsu,core_area_um2,55800.7
gsu,die_area_um2,57879.5
gsu,excepted_endpoints,588
gsu,exceptions,15
gsu,hold_slack_ns,-0.049805
gsu,max_delays_ns,1
gsu,period_ns,1
gsu,power_mw,408.834
gsu,setup_slack_ns,-0.706823
gsu,synth_cells,34933
gsu,timed_endpoints,55281
gsu,wire_length_um,1.31121e+06
gsu_bank,bench_conflict_excess_cycles,0
gsu_bank,bench_load_latency_cycles,16
gsu_bank,bench_stream_cycles_per_request,1
gsu_bank,cell_area_um2,3282.19
gsu_bank,core_area_um2,9954.29
gsu_bank,die_area_um2,10178.5
gsu_bank,excepted_endpoints,0
gsu_bank,exceptions,1
gsu_bank,hold_slack_ns,0.018162
gsu_bank,period_ns,1
gsu_bank,power_mw,83.6561
gsu_bank,setup_slack_ns,0.0046
gsu_bank,synth_cells,21338
gsu_bank,timed_endpoints,18776
gsu_bank,wire_length_um,218191
