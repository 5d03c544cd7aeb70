name,figure,value
vtu,bench_cycles,10341
vtu,bench_page_hit_latency,15
vtu,bench_range_hit_latency,12
vtu,bench_strided_extra_cycles,0
vtu,bench_unit_extra_cycles,0
vtu,cell_area_um2,11069
vtu,core_area_um2,25711
vtu,die_area_um2,26481.9
vtu,excepted_endpoints,64
vtu,exceptions,6
vtu,hold_slack_ns,0.008961
vtu,max_delays_ns,0.5
vtu,period_ns,1.111
vtu,power_mw,98.8277
vtu,setup_slack_ns,0.036564
vtu,synth_cells,60277
vtu,timed_endpoints,58216
vtu,wire_length_um,617144
vtu_1ghz,bench_cycles,10341
vtu_1ghz,bench_page_hit_latency,15
vtu_1ghz,bench_range_hit_latency,12
vtu_1ghz,bench_strided_extra_cycles,0
vtu_1ghz,bench_unit_extra_cycles,0
vtu_1ghz,cell_area_um2,11017.2
vtu_1ghz,core_area_um2,25711
vtu_1ghz,die_area_um2,26481.9
vtu_1ghz,excepted_endpoints,64
vtu_1ghz,exceptions,6
vtu_1ghz,hold_slack_ns,0.008338
vtu_1ghz,max_delays_ns,0.5
vtu_1ghz,period_ns,1
vtu_1ghz,power_mw,107.564
vtu_1ghz,setup_slack_ns,0.018097
vtu_1ghz,synth_cells,60010
vtu_1ghz,timed_endpoints,58216
vtu_1ghz,wire_length_um,601144
vtu_a1,bench_cycles,10341
vtu_a1,bench_page_hit_latency,15
vtu_a1,bench_range_hit_latency,12
vtu_a1,bench_strided_extra_cycles,0
vtu_a1,bench_unit_extra_cycles,0
vtu_a1,cell_area_um2,11069
vtu_a1,core_area_um2,25711
vtu_a1,die_area_um2,26481.9
vtu_a1,excepted_endpoints,64
vtu_a1,exceptions,6
vtu_a1,hold_slack_ns,0.008961
vtu_a1,max_delays_ns,0.5
vtu_a1,period_ns,1.111
vtu_a1,power_mw,98.8279
vtu_a1,setup_slack_ns,0.036564
vtu_a1,synth_cells,60314
vtu_a1,timed_endpoints,58216
vtu_a1,wire_length_um,617184
vtu_compact,bench_cycles,10341
vtu_compact,bench_page_hit_latency,15
vtu_compact,bench_range_hit_latency,12
vtu_compact,bench_strided_extra_cycles,0
vtu_compact,bench_unit_extra_cycles,0
vtu_compact,cell_area_um2,10884.8
vtu_compact,core_area_um2,22572.2
vtu_compact,die_area_um2,23297.8
vtu_compact,excepted_endpoints,64
vtu_compact,exceptions,6
vtu_compact,hold_slack_ns,0.004468
vtu_compact,max_delays_ns,0.5
vtu_compact,period_ns,1.111
vtu_compact,power_mw,98.5144
vtu_compact,setup_slack_ns,0.027944
vtu_compact,synth_cells,60277
vtu_compact,timed_endpoints,58214
vtu_compact,wire_length_um,569074
vtu_lp,bench_cycles,10341
vtu_lp,bench_page_hit_latency,15
vtu_lp,bench_range_hit_latency,12
vtu_lp,bench_strided_extra_cycles,0
vtu_lp,bench_unit_extra_cycles,0
vtu_lp,cell_area_um2,10978.8
vtu_lp,core_area_um2,25711
vtu_lp,die_area_um2,26481.9
vtu_lp,excepted_endpoints,64
vtu_lp,exceptions,6
vtu_lp,hold_slack_ns,0.005992
vtu_lp,max_delays_ns,0.5
vtu_lp,period_ns,1.111
vtu_lp,power_mw,43.2428
vtu_lp,setup_slack_ns,0.05221
vtu_lp,synth_cells,60284
vtu_lp,timed_endpoints,58264
vtu_lp,wire_length_um,610275
vtu_lp_a1,bench_cycles,10341
vtu_lp_a1,bench_page_hit_latency,15
vtu_lp_a1,bench_range_hit_latency,12
vtu_lp_a1,bench_strided_extra_cycles,0
vtu_lp_a1,bench_unit_extra_cycles,0
vtu_lp_a1,cell_area_um2,10978.8
vtu_lp_a1,core_area_um2,25711
vtu_lp_a1,die_area_um2,26481.9
vtu_lp_a1,excepted_endpoints,64
vtu_lp_a1,exceptions,6
vtu_lp_a1,hold_slack_ns,0.005992
vtu_lp_a1,max_delays_ns,0.5
vtu_lp_a1,period_ns,1.111
vtu_lp_a1,power_mw,43.2431
vtu_lp_a1,setup_slack_ns,0.052893
vtu_lp_a1,synth_cells,59160
vtu_lp_a1,timed_endpoints,58264
vtu_lp_a1,wire_length_um,610327
vtu_rf,bench_cycles,10341
vtu_rf,bench_page_hit_latency,15
vtu_rf,bench_range_hit_latency,12
vtu_rf,bench_strided_extra_cycles,0
vtu_rf,bench_unit_extra_cycles,0
vtu_rf,cell_area_um2,11070.9
vtu_rf,core_area_um2,25711
vtu_rf,die_area_um2,26481.9
vtu_rf,excepted_endpoints,64
vtu_rf,exceptions,6
vtu_rf,hold_slack_ns,0.006313
vtu_rf,max_delays_ns,0.5
vtu_rf,period_ns,1.111
vtu_rf,power_mw,43.1588
vtu_rf,setup_slack_ns,0.047421
vtu_rf,synth_cells,60324
vtu_rf,timed_endpoints,58554
vtu_rf,wire_length_um,582965
