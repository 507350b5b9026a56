name,figure,value
gsu,bench_conflict_excess_cycles,0
gsu,bench_load_latency_cycles,14
gsu,bench_stream_cycles_per_request,1
gsu,cell_area_um2,5826.84
gsu,core_area_um2,54901.3
gsu,die_area_um2,56956.5
gsu,excepted_endpoints,580
gsu,exceptions,15
gsu,hold_slack_ns,-0.107609
gsu,max_delays_ns,1
gsu,period_ns,1
gsu,power_mw,403.022
gsu,setup_slack_ns,-0.239294
gsu,synth_cells,32521
gsu,timed_endpoints,46646
gsu,wire_length_um,1.14593e+06
gsu_bank,bench_conflict_excess_cycles,0
gsu_bank,bench_load_latency_cycles,16
gsu_bank,bench_stream_cycles_per_request,1
gsu_bank,cell_area_um2,3233.39
gsu_bank,core_area_um2,9954.29
gsu_bank,die_area_um2,10178.5
gsu_bank,excepted_endpoints,0
gsu_bank,exceptions,1
gsu_bank,hold_slack_ns,-0.006456
gsu_bank,period_ns,1
gsu_bank,power_mw,83.6193
gsu_bank,setup_slack_ns,-0.025215
gsu_bank,synth_cells,21338
gsu_bank,timed_endpoints,18776
gsu_bank,wire_length_um,217331
