name,figure,value
ces_chip,bench_decoder_width,4
ces_chip,bench_matrix_decode_cycles,1684
ces_chip,bench_power_window_end_ns,3.00909e+06
ces_chip,bench_power_window_start_ns,2.91229e+06
ces_chip,cell_area_um2,1.61457e+06
ces_chip,core_area_um2,9.03117e+06
ces_chip,decode_cycles_at_width_8,842
ces_chip,die_area_um2,1.38706e+07
ces_chip,excepted_endpoints,418
ces_chip,exceptions,17
ces_chip,hold_slack_ns,0.010157
ces_chip,max_delays_ns,9.615
ces_chip,period_ns,9.615
ces_chip,power_mw,261.155
ces_chip,setup_slack_ns,0.180616
ces_chip,synth_cells,132151
ces_chip,timed_endpoints,44195
ces_chip,wire_length_um,7.90847e+06
