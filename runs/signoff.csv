name,figure,value
evp,bench_cycles,44469
evp,bench_pixels_per_cycle,8
evp,cell_area_um2,435152
evp,core_area_um2,6.1394e+06
evp,die_area_um2,6.25165e+06
evp,excepted_endpoints,3564
evp,exceptions,16
evp,hold_slack_ns,0.10079
evp,max_delays_ns,9.76562
evp,period_ns,9.76562
evp,power_mw,128.035
evp,setup_slack_ns,0.670484
evp,synth_cells,27489
evp,timed_endpoints,34041
evp,wire_length_um,2.5835e+06
