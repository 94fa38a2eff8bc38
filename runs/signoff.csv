name,figure,value
epk,bench_fifo_peak,6
epk,bench_hits_per_kcycle,997
epk,bench_token_bits_x100,1550
epk,cell_area_um2,1.25378e+06
epk,core_area_um2,5.01645e+06
epk,die_area_um2,5.11182e+06
epk,excepted_endpoints,2478
epk,exceptions,10
epk,hold_slack_ns,0.051781
epk,max_delays_ns,8.51
epk,period_ns,8.51
epk,power_mw,71.2206
epk,setup_slack_ns,0.1303
epk,synth_cells,111722
epk,timed_endpoints,44243
epk,wire_length_um,5.0574e+06
