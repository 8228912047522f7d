name,figure,value
cringle_sm,bench_row_interval_cycles,284
cringle_sm,bench_row_latency_cycles,581
cringle_sm,cell_area_um2,465657
cringle_sm,core_area_um2,4.56329e+06
cringle_sm,die_area_um2,4.65671e+06
cringle_sm,excepted_endpoints,208
cringle_sm,exceptions,15
cringle_sm,hold_slack_ns,0.071899
cringle_sm,max_delays_ns,153.333
cringle_sm,period_ns,13.333
cringle_sm,power_mw,82.842
cringle_sm,setup_slack_ns,1.77473
cringle_sm,synth_cells,36514
cringle_sm,timed_endpoints,30615
cringle_sm,wire_length_um,2.03089e+06
cringle_sm_128,bench_row_interval_cycles,156
cringle_sm_128,bench_row_latency_cycles,325
cringle_sm_128,bench_video_rows_end_ns,102369
cringle_sm_128,cell_area_um2,536580
cringle_sm_128,core_area_um2,3.32695e+06
cringle_sm_128,die_area_um2,3.40679e+06
cringle_sm_128,excepted_endpoints,214
cringle_sm_128,exceptions,15
cringle_sm_128,hold_slack_ns,0.133137
cringle_sm_128,max_delays_ns,151.111
cringle_sm_128,period_ns,11.111
cringle_sm_128,power_mw,53.5722
cringle_sm_128,setup_slack_ns,1.15116
cringle_sm_128,synth_cells,37640
cringle_sm_128,timed_endpoints,30459
cringle_sm_128,wire_length_um,2.49773e+06
cringle_sm_1_1,bench_row_interval_cycles,284
cringle_sm_1_1,bench_row_latency_cycles,581
cringle_sm_1_1,cell_area_um2,498479
cringle_sm_1_1,core_area_um2,4.56329e+06
cringle_sm_1_1,die_area_um2,4.65671e+06
cringle_sm_1_1,excepted_endpoints,208
cringle_sm_1_1,exceptions,15
cringle_sm_1_1,hold_slack_ns,0.071366
cringle_sm_1_1,max_delays_ns,153.333
cringle_sm_1_1,period_ns,13.333
cringle_sm_1_1,power_mw,82.8608
cringle_sm_1_1,setup_slack_ns,1.76706
cringle_sm_1_1,synth_cells,35530
cringle_sm_1_1,timed_endpoints,30615
cringle_sm_1_1,wire_length_um,2.05208e+06
cringle_sm_1_2,bench_row_interval_cycles,284
cringle_sm_1_2,bench_row_latency_cycles,581
cringle_sm_1_2,cell_area_um2,498479
cringle_sm_1_2,core_area_um2,4.56329e+06
cringle_sm_1_2,die_area_um2,4.65671e+06
cringle_sm_1_2,excepted_endpoints,212
cringle_sm_1_2,exceptions,15
cringle_sm_1_2,hold_slack_ns,0.071914
cringle_sm_1_2,max_delays_ns,153.333
cringle_sm_1_2,period_ns,13.333
cringle_sm_1_2,power_mw,82.8366
cringle_sm_1_2,setup_slack_ns,1.76706
cringle_sm_1_2,synth_cells,35843
cringle_sm_1_2,timed_endpoints,30655
cringle_sm_1_2,wire_length_um,2.05483e+06
cringle_sm_90,bench_row_interval_cycles,284
cringle_sm_90,bench_row_latency_cycles,581
cringle_sm_90,cell_area_um2,542260
cringle_sm_90,core_area_um2,4.56329e+06
cringle_sm_90,die_area_um2,4.65671e+06
cringle_sm_90,excepted_endpoints,212
cringle_sm_90,exceptions,15
cringle_sm_90,hold_slack_ns,0.120142
cringle_sm_90,max_delays_ns,151.111
cringle_sm_90,period_ns,11.111
cringle_sm_90,power_mw,100.628
cringle_sm_90,setup_slack_ns,0.444485
cringle_sm_90,synth_cells,40095
cringle_sm_90,timed_endpoints,30659
cringle_sm_90,wire_length_um,2.22628e+06
cringle_sm_90_compact,bench_row_interval_cycles,284
cringle_sm_90_compact,bench_row_latency_cycles,581
cringle_sm_90_compact,cell_area_um2,532179
cringle_sm_90_compact,core_area_um2,3.43942e+06
cringle_sm_90_compact,die_area_um2,3.52059e+06
cringle_sm_90_compact,excepted_endpoints,214
cringle_sm_90_compact,exceptions,15
cringle_sm_90_compact,hold_slack_ns,0.113265
cringle_sm_90_compact,max_delays_ns,151.111
cringle_sm_90_compact,period_ns,11.111
cringle_sm_90_compact,power_mw,76.5629
cringle_sm_90_compact,setup_slack_ns,0.764858
cringle_sm_90_compact,synth_cells,37935
cringle_sm_90_compact,timed_endpoints,30716
cringle_sm_90_compact,wire_length_um,2.58671e+06
cringle_sm_90_lp,bench_row_interval_cycles,284
cringle_sm_90_lp,bench_row_latency_cycles,581
cringle_sm_90_lp,cell_area_um2,538732
cringle_sm_90_lp,core_area_um2,4.56329e+06
cringle_sm_90_lp,die_area_um2,4.65671e+06
cringle_sm_90_lp,excepted_endpoints,212
cringle_sm_90_lp,exceptions,15
cringle_sm_90_lp,hold_slack_ns,0.114232
cringle_sm_90_lp,max_delays_ns,151.111
cringle_sm_90_lp,period_ns,11.111
cringle_sm_90_lp,power_mw,74.3387
cringle_sm_90_lp,setup_slack_ns,1.02867
cringle_sm_90_lp,synth_cells,37935
cringle_sm_90_lp,timed_endpoints,30803
cringle_sm_90_lp,wire_length_um,2.31807e+06
