name,figure,value
angelica_seq,bench_stream_rate_pct,100
angelica_seq,bench_trigger_latency_cycles,5.97
angelica_seq,bench_workload_end_ns,281136
angelica_seq,bench_workload_start_ns,248746
angelica_seq,cell_area_um2,694910
angelica_seq,core_area_um2,4.23536e+06
angelica_seq,die_area_um2,7.7284e+06
angelica_seq,excepted_endpoints,17146
angelica_seq,exceptions,28
angelica_seq,hold_slack_ns,0.055473
angelica_seq,max_delays_ns,87.0212
angelica_seq,period_ns,8.5106
angelica_seq,power_mw,203.778
angelica_seq,setup_slack_ns,0.118588
angelica_seq,synth_cells,23732
angelica_seq,timed_endpoints,41221
angelica_seq,wire_length_um,3.40989e+06
angelica_seq_compact,bench_stream_rate_pct,100
angelica_seq_compact,bench_trigger_latency_cycles,5.97
angelica_seq_compact,bench_workload_end_ns,281136
angelica_seq_compact,bench_workload_start_ns,248746
angelica_seq_compact,cell_area_um2,647766
angelica_seq_compact,core_area_um2,3.7956e+06
angelica_seq_compact,die_area_um2,7.1289e+06
angelica_seq_compact,excepted_endpoints,16470
angelica_seq_compact,exceptions,28
angelica_seq_compact,hold_slack_ns,0.098436
angelica_seq_compact,max_delays_ns,87.0212
angelica_seq_compact,period_ns,8.5106
angelica_seq_compact,power_mw,203.953
angelica_seq_compact,setup_slack_ns,0.126091
angelica_seq_compact,synth_cells,22768
angelica_seq_compact,timed_endpoints,38442
angelica_seq_compact,wire_length_um,3.04686e+06
angelica_seq_eco1,bench_stream_rate_pct,100
angelica_seq_eco1,bench_trigger_latency_cycles,5.97
angelica_seq_eco1,bench_workload_end_ns,281136
angelica_seq_eco1,bench_workload_start_ns,248746
angelica_seq_eco1,cell_area_um2,697421
angelica_seq_eco1,core_area_um2,4.23536e+06
angelica_seq_eco1,die_area_um2,7.7284e+06
angelica_seq_eco1,excepted_endpoints,17164
angelica_seq_eco1,exceptions,28
angelica_seq_eco1,hold_slack_ns,0.038166
angelica_seq_eco1,max_delays_ns,87.0212
angelica_seq_eco1,period_ns,8.5106
angelica_seq_eco1,power_mw,203.864
angelica_seq_eco1,setup_slack_ns,0.118588
angelica_seq_eco1,synth_cells,23723
angelica_seq_eco1,timed_endpoints,41275
angelica_seq_eco1,wire_length_um,3.45369e+06
angelica_seq_eco2,bench_stream_rate_pct,100
angelica_seq_eco2,bench_trigger_latency_cycles,5.97
angelica_seq_eco2,bench_workload_end_ns,281136
angelica_seq_eco2,bench_workload_start_ns,248746
angelica_seq_eco2,cell_area_um2,717679
angelica_seq_eco2,core_area_um2,4.23536e+06
angelica_seq_eco2,die_area_um2,7.7284e+06
angelica_seq_eco2,excepted_endpoints,17164
angelica_seq_eco2,exceptions,28
angelica_seq_eco2,hold_slack_ns,0.038176
angelica_seq_eco2,max_delays_ns,87.0212
angelica_seq_eco2,period_ns,8.5106
angelica_seq_eco2,power_mw,203.868
angelica_seq_eco2,setup_slack_ns,0.118586
angelica_seq_eco2,synth_cells,23723
angelica_seq_eco2,timed_endpoints,41275
angelica_seq_eco2,wire_length_um,3.47178e+06
angelica_seq_eco3,bench_stream_rate_pct,100
angelica_seq_eco3,bench_trigger_latency_cycles,5.97
angelica_seq_eco3,bench_workload_end_ns,281136
angelica_seq_eco3,bench_workload_start_ns,248746
angelica_seq_eco3,cell_area_um2,717679
angelica_seq_eco3,core_area_um2,4.23536e+06
angelica_seq_eco3,die_area_um2,7.7284e+06
angelica_seq_eco3,excepted_endpoints,17178
angelica_seq_eco3,exceptions,28
angelica_seq_eco3,hold_slack_ns,0.046487
angelica_seq_eco3,max_delays_ns,87.0212
angelica_seq_eco3,period_ns,8.5106
angelica_seq_eco3,power_mw,203.9
angelica_seq_eco3,setup_slack_ns,0.118587
angelica_seq_eco3,synth_cells,23785
angelica_seq_eco3,timed_endpoints,41293
angelica_seq_eco3,wire_length_um,3.47933e+06
angelica_seq_fast,bench_stream_rate_pct,100
angelica_seq_fast,bench_trigger_latency_cycles,5.97
angelica_seq_fast,bench_workload_end_ns,281136
angelica_seq_fast,bench_workload_start_ns,248746
angelica_seq_fast,cell_area_um2,680852
angelica_seq_fast,core_area_um2,4.23536e+06
angelica_seq_fast,die_area_um2,7.7284e+06
angelica_seq_fast,excepted_endpoints,17146
angelica_seq_fast,exceptions,28
angelica_seq_fast,hold_slack_ns,0.067079
angelica_seq_fast,max_delays_ns,85.4738
angelica_seq_fast,period_ns,7.7369
angelica_seq_fast,power_mw,205.018
angelica_seq_fast,setup_slack_ns,0.031727
angelica_seq_fast,synth_cells,23836
angelica_seq_fast,timed_endpoints,41221
angelica_seq_fast,wire_length_um,3.40329e+06
