name,figure,value
evp,bench_cycles,44469
evp,bench_pixels_per_cycle,8
evp,cell_area_um2,463022
evp,core_area_um2,6.94765e+06
evp,die_area_um2,7.0688e+06
evp,excepted_endpoints,3564
evp,exceptions,16
evp,hold_slack_ns,0.05652
evp,max_delays_ns,9.76562
evp,period_ns,9.76562
evp,power_mw,131.237
evp,setup_slack_ns,1.35251
evp,synth_cells,27489
evp,timed_endpoints,34041
evp,wire_length_um,3.17744e+06
