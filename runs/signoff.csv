name,figure,value
ncc_cluster,accumulates_per_engine_cycle,0.9913
ncc_cluster,bench_accumulates_per_cycle,3.9652
ncc_cluster,bench_cycles,37311
ncc_cluster,bench_engines,4
ncc_cluster,bench_workload_end_ns,30930
ncc_cluster,bench_workload_start_ns,13619
ncc_cluster,cell_area_um2,2704.07
ncc_cluster,core_area_um2,144419
ncc_cluster,die_area_um2,146977
ncc_cluster,excepted_endpoints,744
ncc_cluster,exceptions,13
ncc_cluster,hold_slack_ns,0.012988
ncc_cluster,max_delays_ns,11.176
ncc_cluster,period_ns,1.176
ncc_cluster,power_mw,438.262
ncc_cluster,setup_slack_ns,0.174159
ncc_cluster,synth_cells,11762
ncc_cluster,timed_endpoints,18636
ncc_cluster,wire_length_um,290757
ncc_cluster_1ghz,accumulates_per_engine_cycle,0.9913
ncc_cluster_1ghz,bench_accumulates_per_cycle,3.9652
ncc_cluster_1ghz,bench_cycles,40372
ncc_cluster_1ghz,bench_engines,4
ncc_cluster_1ghz,bench_workload_end_ns,27522
ncc_cluster_1ghz,bench_workload_start_ns,11614
ncc_cluster_1ghz,cell_area_um2,2714.4
ncc_cluster_1ghz,core_area_um2,144419
ncc_cluster_1ghz,die_area_um2,146977
ncc_cluster_1ghz,excepted_endpoints,744
ncc_cluster_1ghz,exceptions,13
ncc_cluster_1ghz,hold_slack_ns,0.011976
ncc_cluster_1ghz,max_delays_ns,11
ncc_cluster_1ghz,period_ns,1
ncc_cluster_1ghz,power_mw,269.519
ncc_cluster_1ghz,setup_slack_ns,0.056588
ncc_cluster_1ghz,synth_cells,11603
ncc_cluster_1ghz,timed_endpoints,18636
ncc_cluster_1ghz,wire_length_um,293114
ncc_cluster_6e,accumulates_per_engine_cycle,0.991283
ncc_cluster_6e,bench_accumulates_per_cycle,5.9477
ncc_cluster_6e,bench_cycles,37536
ncc_cluster_6e,bench_engines,6
ncc_cluster_6e,bench_workload_end_ns,30941
ncc_cluster_6e,bench_workload_start_ns,13630
ncc_cluster_6e,cell_area_um2,2797.61
ncc_cluster_6e,core_area_um2,187349
ncc_cluster_6e,die_area_um2,190303
ncc_cluster_6e,excepted_endpoints,744
ncc_cluster_6e,exceptions,13
ncc_cluster_6e,hold_slack_ns,0.015305
ncc_cluster_6e,max_delays_ns,11.176
ncc_cluster_6e,period_ns,1.176
ncc_cluster_6e,power_mw,294.116
ncc_cluster_6e,setup_slack_ns,0.130731
ncc_cluster_6e,synth_cells,11572
ncc_cluster_6e,timed_endpoints,18636
ncc_cluster_6e,wire_length_um,307318
ncc_cluster_eco1,accumulates_per_engine_cycle,0.9913
ncc_cluster_eco1,bench_accumulates_per_cycle,3.9652
ncc_cluster_eco1,bench_cycles,37311
ncc_cluster_eco1,bench_engines,4
ncc_cluster_eco1,bench_workload_end_ns,30930
ncc_cluster_eco1,bench_workload_start_ns,13619
ncc_cluster_eco1,cell_area_um2,2729.22
ncc_cluster_eco1,core_area_um2,144419
ncc_cluster_eco1,die_area_um2,146977
ncc_cluster_eco1,excepted_endpoints,744
ncc_cluster_eco1,exceptions,13
ncc_cluster_eco1,hold_slack_ns,0.012988
ncc_cluster_eco1,max_delays_ns,11.176
ncc_cluster_eco1,period_ns,1.176
ncc_cluster_eco1,power_mw,438.4
ncc_cluster_eco1,setup_slack_ns,0.174159
ncc_cluster_eco1,synth_cells,11762
ncc_cluster_eco1,timed_endpoints,18636
ncc_cluster_eco1,wire_length_um,290855
ncc_cluster_eco2,accumulates_per_engine_cycle,0.9913
ncc_cluster_eco2,bench_accumulates_per_cycle,3.9652
ncc_cluster_eco2,bench_cycles,37311
ncc_cluster_eco2,bench_engines,4
ncc_cluster_eco2,bench_workload_end_ns,30930
ncc_cluster_eco2,bench_workload_start_ns,13619
ncc_cluster_eco2,cell_area_um2,2729.22
ncc_cluster_eco2,core_area_um2,144419
ncc_cluster_eco2,die_area_um2,146977
ncc_cluster_eco2,excepted_endpoints,744
ncc_cluster_eco2,exceptions,13
ncc_cluster_eco2,hold_slack_ns,0.012988
ncc_cluster_eco2,max_delays_ns,11.176
ncc_cluster_eco2,period_ns,1.176
ncc_cluster_eco2,power_mw,438.387
ncc_cluster_eco2,setup_slack_ns,0.174159
ncc_cluster_eco2,synth_cells,11762
ncc_cluster_eco2,timed_endpoints,18636
ncc_cluster_eco2,wire_length_um,290855
ncc_core,accumulates_per_engine_cycle,1
ncc_core,bench_accumulates_per_cycle,4
ncc_core,bench_engines,4
ncc_core,cell_area_um2,3054.73
ncc_core,core_area_um2,15365.3
ncc_core,die_area_um2,15516
ncc_core,excepted_endpoints,1732
ncc_core,exceptions,13
ncc_core,hold_slack_ns,0.011706
ncc_core,max_delays_ns,11.176
ncc_core,period_ns,1.176
ncc_core,power_mw,54.2909
ncc_core,setup_slack_ns,0.052037
ncc_core,synth_cells,16489
ncc_core,timed_endpoints,19138
ncc_core,wire_length_um,186713
ncc_core_1ghz,accumulates_per_engine_cycle,1
ncc_core_1ghz,bench_accumulates_per_cycle,4
ncc_core_1ghz,bench_engines,4
ncc_core_1ghz,cell_area_um2,3191.56
ncc_core_1ghz,core_area_um2,15365.3
ncc_core_1ghz,die_area_um2,15516
ncc_core_1ghz,excepted_endpoints,1764
ncc_core_1ghz,exceptions,13
ncc_core_1ghz,hold_slack_ns,0.014658
ncc_core_1ghz,max_delays_ns,11
ncc_core_1ghz,period_ns,1
ncc_core_1ghz,power_mw,33.0889
ncc_core_1ghz,setup_slack_ns,0.033066
ncc_core_1ghz,synth_cells,16747
ncc_core_1ghz,timed_endpoints,19274
ncc_core_1ghz,wire_length_um,192655
ncc_core_6e,accumulates_per_engine_cycle,1
ncc_core_6e,bench_accumulates_per_cycle,6
ncc_core_6e,bench_engines,6
ncc_core_6e,cell_area_um2,3923.19
ncc_core_6e,core_area_um2,20421.7
ncc_core_6e,die_area_um2,20621.9
ncc_core_6e,excepted_endpoints,1780
ncc_core_6e,exceptions,13
ncc_core_6e,hold_slack_ns,0.013669
ncc_core_6e,max_delays_ns,11.176
ncc_core_6e,period_ns,1.176
ncc_core_6e,power_mw,36.2788
ncc_core_6e,setup_slack_ns,0.125215
ncc_core_6e,synth_cells,20929
ncc_core_6e,timed_endpoints,23440
ncc_core_6e,wire_length_um,272841
ncc_core_eco1,accumulates_per_engine_cycle,1
ncc_core_eco1,bench_accumulates_per_cycle,4
ncc_core_eco1,bench_engines,4
ncc_core_eco1,cell_area_um2,3142.27
ncc_core_eco1,core_area_um2,15365.3
ncc_core_eco1,die_area_um2,15516
ncc_core_eco1,excepted_endpoints,1764
ncc_core_eco1,exceptions,13
ncc_core_eco1,hold_slack_ns,0.01268
ncc_core_eco1,max_delays_ns,11.176
ncc_core_eco1,period_ns,1.176
ncc_core_eco1,power_mw,54.3081
ncc_core_eco1,setup_slack_ns,0.011572
ncc_core_eco1,synth_cells,16613
ncc_core_eco1,timed_endpoints,19198
ncc_core_eco1,wire_length_um,190818
ncc_core_eco2,accumulates_per_engine_cycle,1
ncc_core_eco2,bench_accumulates_per_cycle,4
ncc_core_eco2,bench_engines,4
ncc_core_eco2,cell_area_um2,3142.27
ncc_core_eco2,core_area_um2,15365.3
ncc_core_eco2,die_area_um2,15516
ncc_core_eco2,excepted_endpoints,1764
ncc_core_eco2,exceptions,13
ncc_core_eco2,hold_slack_ns,0.01268
ncc_core_eco2,max_delays_ns,11.176
ncc_core_eco2,period_ns,1.176
ncc_core_eco2,power_mw,54.3065
ncc_core_eco2,setup_slack_ns,0.011199
ncc_core_eco2,synth_cells,16669
ncc_core_eco2,timed_endpoints,19198
ncc_core_eco2,wire_length_um,191820
