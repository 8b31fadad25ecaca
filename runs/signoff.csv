name,figure,value
ncc_core,accumulates_per_engine_cycle,1
ncc_core,bench_accumulates_per_cycle,4
ncc_core,bench_engines,4
ncc_core,cell_area_um2,3086.16
ncc_core,core_area_um2,15972.1
ncc_core,die_area_um2,16128.7
ncc_core,excepted_endpoints,1732
ncc_core,exceptions,13
ncc_core,hold_slack_ns,0.014288
ncc_core,max_delays_ns,11.176
ncc_core,period_ns,1.176
ncc_core,power_mw,54.3865
ncc_core,setup_slack_ns,0.059196
ncc_core,synth_cells,16592
ncc_core,timed_endpoints,19138
ncc_core,wire_length_um,191069
