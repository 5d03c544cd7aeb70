name,figure,value
vtu,bench_cycles,10341
vtu,bench_page_hit_latency,15
vtu,bench_range_hit_latency,12
vtu,bench_strided_extra_cycles,0
vtu,bench_unit_extra_cycles,0
vtu,cell_area_um2,11019.5
vtu,core_area_um2,27541.4
vtu,die_area_um2,28339.3
vtu,excepted_endpoints,64
vtu,exceptions,6
vtu,hold_slack_ns,0.008854
vtu,max_delays_ns,0.5
vtu,period_ns,1.111
vtu,power_mw,98.7386
vtu,setup_slack_ns,0.039494
vtu,synth_cells,60277
vtu,timed_endpoints,58206
vtu,wire_length_um,600028
vtu_1ghz,bench_cycles,10341
vtu_1ghz,bench_page_hit_latency,15
vtu_1ghz,bench_range_hit_latency,12
vtu_1ghz,bench_strided_extra_cycles,0
vtu_1ghz,bench_unit_extra_cycles,0
vtu_1ghz,cell_area_um2,10980.8
vtu_1ghz,core_area_um2,27541.4
vtu_1ghz,die_area_um2,28339.3
vtu_1ghz,excepted_endpoints,64
vtu_1ghz,exceptions,6
vtu_1ghz,hold_slack_ns,0.008422
vtu_1ghz,max_delays_ns,0.5
vtu_1ghz,period_ns,1
vtu_1ghz,power_mw,107.639
vtu_1ghz,setup_slack_ns,0.015922
vtu_1ghz,synth_cells,60010
vtu_1ghz,timed_endpoints,58206
vtu_1ghz,wire_length_um,599070
vtu_a1,bench_cycles,10341
vtu_a1,bench_page_hit_latency,15
vtu_a1,bench_range_hit_latency,12
vtu_a1,bench_strided_extra_cycles,0
vtu_a1,bench_unit_extra_cycles,0
vtu_a1,cell_area_um2,11019.5
vtu_a1,core_area_um2,27541.4
vtu_a1,die_area_um2,28339.3
vtu_a1,excepted_endpoints,64
vtu_a1,exceptions,6
vtu_a1,hold_slack_ns,0.008854
vtu_a1,max_delays_ns,0.5
vtu_a1,period_ns,1.111
vtu_a1,power_mw,98.7388
vtu_a1,setup_slack_ns,0.040543
vtu_a1,synth_cells,60314
vtu_a1,timed_endpoints,58206
vtu_a1,wire_length_um,600098
vtu_compact,bench_cycles,10341
vtu_compact,bench_page_hit_latency,15
vtu_compact,bench_range_hit_latency,12
vtu_compact,bench_strided_extra_cycles,0
vtu_compact,bench_unit_extra_cycles,0
vtu_compact,cell_area_um2,10894.9
vtu_compact,core_area_um2,24163.3
vtu_compact,die_area_um2,24911.3
vtu_compact,excepted_endpoints,64
vtu_compact,exceptions,6
vtu_compact,hold_slack_ns,0.007377
vtu_compact,max_delays_ns,0.5
vtu_compact,period_ns,1.111
vtu_compact,power_mw,98.6296
vtu_compact,setup_slack_ns,0.034731
vtu_compact,synth_cells,60277
vtu_compact,timed_endpoints,58190
vtu_compact,wire_length_um,581715
vtu_lp,bench_cycles,10341
vtu_lp,bench_page_hit_latency,15
vtu_lp,bench_range_hit_latency,12
vtu_lp,bench_strided_extra_cycles,0
vtu_lp,bench_unit_extra_cycles,0
vtu_lp,cell_area_um2,10922.6
vtu_lp,core_area_um2,27541.4
vtu_lp,die_area_um2,28339.3
vtu_lp,excepted_endpoints,64
vtu_lp,exceptions,6
vtu_lp,hold_slack_ns,0.006604
vtu_lp,max_delays_ns,0.5
vtu_lp,period_ns,1.111
vtu_lp,power_mw,43.0967
vtu_lp,setup_slack_ns,0.029602
vtu_lp,synth_cells,60284
vtu_lp,timed_endpoints,58254
vtu_lp,wire_length_um,605942
vtu_lp_a1,bench_cycles,10341
vtu_lp_a1,bench_page_hit_latency,15
vtu_lp_a1,bench_range_hit_latency,12
vtu_lp_a1,bench_strided_extra_cycles,0
vtu_lp_a1,bench_unit_extra_cycles,0
vtu_lp_a1,cell_area_um2,10922.6
vtu_lp_a1,core_area_um2,27541.4
vtu_lp_a1,die_area_um2,28339.3
vtu_lp_a1,excepted_endpoints,64
vtu_lp_a1,exceptions,6
vtu_lp_a1,hold_slack_ns,0.006604
vtu_lp_a1,max_delays_ns,0.5
vtu_lp_a1,period_ns,1.111
vtu_lp_a1,power_mw,43.097
vtu_lp_a1,setup_slack_ns,0.029602
vtu_lp_a1,synth_cells,59160
vtu_lp_a1,timed_endpoints,58254
vtu_lp_a1,wire_length_um,606017
vtu_rf,bench_cycles,10341
vtu_rf,bench_page_hit_latency,15
vtu_rf,bench_range_hit_latency,12
vtu_rf,bench_strided_extra_cycles,0
vtu_rf,bench_unit_extra_cycles,0
vtu_rf,cell_area_um2,10970.4
vtu_rf,core_area_um2,27541.4
vtu_rf,die_area_um2,28339.3
vtu_rf,excepted_endpoints,64
vtu_rf,exceptions,6
vtu_rf,hold_slack_ns,0.009791
vtu_rf,max_delays_ns,0.5
vtu_rf,period_ns,1.111
vtu_rf,power_mw,43.2154
vtu_rf,setup_slack_ns,0.044446
vtu_rf,synth_cells,60324
vtu_rf,timed_endpoints,58500
vtu_rf,wire_length_um,572323
