name,figure,value
bcc_channel,bench_blank_end_ns,23591
bcc_channel,bench_blank_start_ns,19057
bcc_channel,bench_channel_skew_cycles,0
bcc_channel,bench_cycles,36549
bcc_channel,bench_flyback_end_ns,25945
bcc_channel,bench_flyback_start_ns,25856
bcc_channel,bench_full_end_ns,25855
bcc_channel,bench_full_start_ns,24813
bcc_channel,bench_latency_cycles,18
bcc_channel,bench_samples_per_kcycle,4000
bcc_channel,cell_area_um2,6798.48
bcc_channel,core_area_um2,23464.2
bcc_channel,die_area_um2,24074.5
bcc_channel,excepted_endpoints,0
bcc_channel,exceptions,2
bcc_channel,hold_slack_ns,0.005438
bcc_channel,period_ns,1
bcc_channel,power_mw,56.3252
bcc_channel,setup_slack_ns,0.006022
bcc_channel,synth_cells,44271
bcc_channel,timed_endpoints,26290
bcc_channel,wire_length_um,325448
bcc_channel_eco,bench_blank_end_ns,23591
bcc_channel_eco,bench_blank_start_ns,19057
bcc_channel_eco,bench_channel_skew_cycles,0
bcc_channel_eco,bench_cycles,36549
bcc_channel_eco,bench_flyback_end_ns,25945
bcc_channel_eco,bench_flyback_start_ns,25856
bcc_channel_eco,bench_full_end_ns,25855
bcc_channel_eco,bench_full_start_ns,24813
bcc_channel_eco,bench_latency_cycles,18
bcc_channel_eco,bench_samples_per_kcycle,4000
bcc_channel_eco,cell_area_um2,6803.54
bcc_channel_eco,core_area_um2,23464.2
bcc_channel_eco,die_area_um2,24074.5
bcc_channel_eco,excepted_endpoints,0
bcc_channel_eco,exceptions,2
bcc_channel_eco,hold_slack_ns,0.005438
bcc_channel_eco,period_ns,1
bcc_channel_eco,power_mw,56.3371
bcc_channel_eco,setup_slack_ns,0.005986
bcc_channel_eco,synth_cells,44324
bcc_channel_eco,timed_endpoints,26306
bcc_channel_eco,wire_length_um,325882
bcc_top,bench_blank_end_ns,23591
bcc_top,bench_blank_start_ns,19057
bcc_top,bench_channel_skew_cycles,0
bcc_top,bench_cycles,36549
bcc_top,bench_flyback_end_ns,25945
bcc_top,bench_flyback_start_ns,25856
bcc_top,bench_full_end_ns,25855
bcc_top,bench_full_start_ns,24813
bcc_top,bench_latency_cycles,18
bcc_top,bench_samples_per_kcycle,4000
bcc_top,cell_area_um2,1635.69
bcc_top,core_area_um2,122671
bcc_top,die_area_um2,127288
bcc_top,excepted_endpoints,16
bcc_top,exceptions,6
bcc_top,hold_slack_ns,0.024332
bcc_top,max_delays_ns,1
bcc_top,period_ns,1
bcc_top,power_mw,228.335
bcc_top,setup_slack_ns,0.029084
bcc_top,synth_cells,5670
bcc_top,timed_endpoints,8398
bcc_top,wire_length_um,171164
bcc_top_eco,bench_blank_end_ns,23591
bcc_top_eco,bench_blank_start_ns,19057
bcc_top_eco,bench_channel_skew_cycles,0
bcc_top_eco,bench_cycles,36549
bcc_top_eco,bench_flyback_end_ns,25945
bcc_top_eco,bench_flyback_start_ns,25856
bcc_top_eco,bench_full_end_ns,25855
bcc_top_eco,bench_full_start_ns,24813
bcc_top_eco,bench_latency_cycles,18
bcc_top_eco,bench_samples_per_kcycle,4000
bcc_top_eco,cell_area_um2,1644.97
bcc_top_eco,core_area_um2,122671
bcc_top_eco,die_area_um2,127288
bcc_top_eco,excepted_endpoints,16
bcc_top_eco,exceptions,6
bcc_top_eco,hold_slack_ns,0.014594
bcc_top_eco,max_delays_ns,1
bcc_top_eco,period_ns,1
bcc_top_eco,power_mw,228.376
bcc_top_eco,setup_slack_ns,0.029869
bcc_top_eco,synth_cells,5686
bcc_top_eco,timed_endpoints,8464
bcc_top_eco,wire_length_um,170826
