name,figure,value
lacebark_cce,bench_pixels_per_cycle,16
lacebark_cce,bench_row_latency_cycles,34
lacebark_cce,cell_area_um2,10609.8
lacebark_cce,core_area_um2,45924.2
lacebark_cce,die_area_um2,47477.6
lacebark_cce,excepted_endpoints,1150
lacebark_cce,exceptions,13
lacebark_cce,hold_slack_ns,0.001917
lacebark_cce,max_delays_ns,1
lacebark_cce,period_ns,1
lacebark_cce,power_mw,84.5029
lacebark_cce,setup_slack_ns,0.005884
lacebark_cce,synth_cells,57428
lacebark_cce,timed_endpoints,58141
lacebark_cce,wire_length_um,671803
