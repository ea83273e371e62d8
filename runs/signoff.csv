name,figure,value
lacebark_cce,bench_pixels_per_cycle,16
lacebark_cce,bench_row_latency_cycles,42
lacebark_cce,cell_area_um2,10376.9
lacebark_cce,core_area_um2,45486.1
lacebark_cce,die_area_um2,47032.2
lacebark_cce,excepted_endpoints,1150
lacebark_cce,exceptions,13
lacebark_cce,hold_slack_ns,0.000601
lacebark_cce,max_delays_ns,1
lacebark_cce,period_ns,1
lacebark_cce,power_mw,86.4593
lacebark_cce,setup_slack_ns,0.005183
lacebark_cce,synth_cells,56451
lacebark_cce,timed_endpoints,57189
lacebark_cce,wire_length_um,655360
lacebark_cce-eco,bench_pixels_per_cycle,16
lacebark_cce-eco,bench_row_latency_cycles,42
lacebark_cce-eco,cell_area_um2,10378
lacebark_cce-eco,core_area_um2,45486.1
lacebark_cce-eco,die_area_um2,47032.2
lacebark_cce-eco,excepted_endpoints,1150
lacebark_cce-eco,exceptions,13
lacebark_cce-eco,hold_slack_ns,0.000601
lacebark_cce-eco,max_delays_ns,1
lacebark_cce-eco,period_ns,1
lacebark_cce-eco,power_mw,86.4615
lacebark_cce-eco,setup_slack_ns,0.00518
lacebark_cce-eco,synth_cells,56312
lacebark_cce-eco,timed_endpoints,57193
lacebark_cce-eco,wire_length_um,655539
lacebark_cce-eco2,bench_pixels_per_cycle,16
lacebark_cce-eco2,bench_row_latency_cycles,42
lacebark_cce-eco2,cell_area_um2,10397.1
lacebark_cce-eco2,core_area_um2,45486.1
lacebark_cce-eco2,die_area_um2,47032.2
lacebark_cce-eco2,excepted_endpoints,1150
lacebark_cce-eco2,exceptions,12
lacebark_cce-eco2,hold_slack_ns,0.000412
lacebark_cce-eco2,max_delays_ns,1
lacebark_cce-eco2,period_ns,1
lacebark_cce-eco2,power_mw,86.5505
lacebark_cce-eco2,setup_slack_ns,0.00513
lacebark_cce-eco2,synth_cells,56234
lacebark_cce-eco2,timed_endpoints,70768
lacebark_cce-eco2,wire_length_um,666103
