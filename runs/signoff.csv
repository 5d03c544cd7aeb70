name,figure,value
vtu,bench_cycles,8598
vtu,bench_page_hit_latency,15
vtu,bench_range_hit_latency,12
vtu,bench_strided_extra_cycles,0
vtu,bench_unit_extra_cycles,0
vtu,cell_area_um2,9894.79
vtu,core_area_um2,25342.7
vtu,die_area_um2,26108.4
vtu,excepted_endpoints,48
vtu,exceptions,6
vtu,hold_slack_ns,0.009025
vtu,max_delays_ns,0.5
vtu,period_ns,1.111
vtu,power_mw,98.4591
vtu,setup_slack_ns,0.045544
vtu,synth_cells,51896
vtu,timed_endpoints,54134
vtu,wire_length_um,516921
