name,figure,value
wkv_engine,bench_layer_cycles,14370
wkv_engine,bench_shift_begin_ns,16064
wkv_engine,bench_shift_end_ns,16134
wkv_engine,bench_tail_cycles,29
wkv_engine,bench_workload_begin_ns,94
wkv_engine,bench_workload_end_ns,47962
wkv_engine,cell_area_um2,9569.52
wkv_engine,core_area_um2,49390.5
wkv_engine,die_area_um2,50375.1
wkv_engine,die_aspect,1.49441
wkv_engine,excepted_endpoints,1424
wkv_engine,exceptions,15
wkv_engine,hold_slack_ns,-0.002911
wkv_engine,max_delays_ns,1
wkv_engine,period_ns,1.111
wkv_engine,power_mw,76.1217
wkv_engine,setup_slack_ns,0.01255
wkv_engine,standard_cell_power_mw,18.0421
wkv_engine,synth_cells,57272
wkv_engine,timed_endpoints,42164
wkv_engine,wire_length_um,405600
