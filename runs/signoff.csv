name,figure,value
evp,bench_cycles,44469
evp,bench_pixels_per_cycle,8
evp,cell_area_um2,455169
evp,core_area_um2,6.1394e+06
evp,die_area_um2,6.25165e+06
evp,excepted_endpoints,3564
evp,exceptions,16
evp,hold_slack_ns,0.117993
evp,max_delays_ns,9.76562
evp,period_ns,9.76562
evp,power_mw,130.519
evp,setup_slack_ns,1.05752
evp,synth_cells,27489
evp,timed_endpoints,34041
evp,wire_length_um,3.33757e+06
