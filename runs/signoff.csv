name,figure,value
angelica_seq,bench_stream_rate_pct,100
angelica_seq,bench_trigger_latency_cycles,5.97
angelica_seq,bench_workload_end_ns,281136
angelica_seq,bench_workload_start_ns,248746
angelica_seq,cell_area_um2,688304
angelica_seq,core_area_um2,4.23536e+06
angelica_seq,die_area_um2,7.7284e+06
angelica_seq,excepted_endpoints,17120
angelica_seq,exceptions,26
angelica_seq,hold_slack_ns,0.068796
angelica_seq,max_delays_ns,48.5106
angelica_seq,period_ns,8.5106
angelica_seq,power_mw,203.338
angelica_seq,setup_slack_ns,0.211045
angelica_seq,synth_cells,23659
angelica_seq,timed_endpoints,41154
angelica_seq,wire_length_um,3.43032e+06
angelica_seq_compact,bench_stream_rate_pct,100
angelica_seq_compact,bench_trigger_latency_cycles,5.97
angelica_seq_compact,bench_workload_end_ns,281136
angelica_seq_compact,bench_workload_start_ns,248746
angelica_seq_compact,cell_area_um2,646307
angelica_seq_compact,core_area_um2,3.7956e+06
angelica_seq_compact,die_area_um2,7.1289e+06
angelica_seq_compact,excepted_endpoints,16444
angelica_seq_compact,exceptions,26
angelica_seq_compact,hold_slack_ns,0.092298
angelica_seq_compact,max_delays_ns,48.5106
angelica_seq_compact,period_ns,8.5106
angelica_seq_compact,power_mw,203.498
angelica_seq_compact,setup_slack_ns,0.491823
angelica_seq_compact,synth_cells,22719
angelica_seq_compact,timed_endpoints,38375
angelica_seq_compact,wire_length_um,3.02048e+06
angelica_seq_eco1,bench_stream_rate_pct,100
angelica_seq_eco1,bench_trigger_latency_cycles,5.97
angelica_seq_eco1,bench_workload_end_ns,281136
angelica_seq_eco1,bench_workload_start_ns,248746
angelica_seq_eco1,cell_area_um2,690720
angelica_seq_eco1,core_area_um2,4.23536e+06
angelica_seq_eco1,die_area_um2,7.7284e+06
angelica_seq_eco1,excepted_endpoints,17138
angelica_seq_eco1,exceptions,26
angelica_seq_eco1,hold_slack_ns,0.068796
angelica_seq_eco1,max_delays_ns,48.5106
angelica_seq_eco1,period_ns,8.5106
angelica_seq_eco1,power_mw,203.423
angelica_seq_eco1,setup_slack_ns,0.208786
angelica_seq_eco1,synth_cells,23683
angelica_seq_eco1,timed_endpoints,41208
angelica_seq_eco1,wire_length_um,3.46691e+06
angelica_seq_eco2,bench_stream_rate_pct,100
angelica_seq_eco2,bench_trigger_latency_cycles,5.97
angelica_seq_eco2,bench_workload_end_ns,281136
angelica_seq_eco2,bench_workload_start_ns,248746
angelica_seq_eco2,cell_area_um2,710715
angelica_seq_eco2,core_area_um2,4.23536e+06
angelica_seq_eco2,die_area_um2,7.7284e+06
angelica_seq_eco2,excepted_endpoints,17138
angelica_seq_eco2,exceptions,26
angelica_seq_eco2,hold_slack_ns,0.068786
angelica_seq_eco2,max_delays_ns,48.5106
angelica_seq_eco2,period_ns,8.5106
angelica_seq_eco2,power_mw,203.429
angelica_seq_eco2,setup_slack_ns,0.208658
angelica_seq_eco2,synth_cells,23683
angelica_seq_eco2,timed_endpoints,41208
angelica_seq_eco2,wire_length_um,3.48409e+06
angelica_seq_eco3,bench_stream_rate_pct,100
angelica_seq_eco3,bench_trigger_latency_cycles,5.97
angelica_seq_eco3,bench_workload_end_ns,281136
angelica_seq_eco3,bench_workload_start_ns,248746
angelica_seq_eco3,cell_area_um2,710715
angelica_seq_eco3,core_area_um2,4.23536e+06
angelica_seq_eco3,die_area_um2,7.7284e+06
angelica_seq_eco3,excepted_endpoints,17152
angelica_seq_eco3,exceptions,26
angelica_seq_eco3,hold_slack_ns,0.068786
angelica_seq_eco3,max_delays_ns,48.5106
angelica_seq_eco3,period_ns,8.5106
angelica_seq_eco3,power_mw,203.46
angelica_seq_eco3,setup_slack_ns,0.20751
angelica_seq_eco3,synth_cells,23824
angelica_seq_eco3,timed_endpoints,41226
angelica_seq_eco3,wire_length_um,3.49011e+06
angelica_seq_fast,bench_stream_rate_pct,100
angelica_seq_fast,bench_trigger_latency_cycles,5.97
angelica_seq_fast,bench_workload_end_ns,281136
angelica_seq_fast,bench_workload_start_ns,248746
angelica_seq_fast,cell_area_um2,679426
angelica_seq_fast,core_area_um2,4.23536e+06
angelica_seq_fast,die_area_um2,7.7284e+06
angelica_seq_fast,excepted_endpoints,17118
angelica_seq_fast,exceptions,26
angelica_seq_fast,hold_slack_ns,0.059093
angelica_seq_fast,max_delays_ns,47.7369
angelica_seq_fast,period_ns,7.7369
angelica_seq_fast,power_mw,204.665
angelica_seq_fast,setup_slack_ns,0.081211
angelica_seq_fast,synth_cells,23882
angelica_seq_fast,timed_endpoints,41153
angelica_seq_fast,wire_length_um,3.36324e+06
