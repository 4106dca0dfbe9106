name,figure,value
evp,bench_cycles,44469
evp,bench_pixels_per_cycle,8
evp,cell_area_um2,438486
evp,core_area_um2,6.1394e+06
evp,die_area_um2,6.25165e+06
evp,excepted_endpoints,3564
evp,exceptions,16
evp,hold_slack_ns,0.113897
evp,max_delays_ns,9.76562
evp,period_ns,9.76562
evp,power_mw,128.31
evp,setup_slack_ns,1.00341
evp,synth_cells,27489
evp,timed_endpoints,34041
evp,wire_length_um,2.76588e+06
evp-eco,bench_cycles,44469
evp-eco,bench_pixels_per_cycle,8
evp-eco,cell_area_um2,440238
evp-eco,core_area_um2,6.1394e+06
evp-eco,die_area_um2,6.25165e+06
evp-eco,excepted_endpoints,3564
evp-eco,exceptions,16
evp-eco,hold_slack_ns,0.101346
evp-eco,max_delays_ns,9.76562
evp-eco,period_ns,9.76562
evp-eco,power_mw,129.121
evp-eco,setup_slack_ns,0.733434
evp-eco,synth_cells,27489
evp-eco,timed_endpoints,34041
evp-eco,wire_length_um,2.76902e+06
evp-eco-presetn,bench_cycles,44469
evp-eco-presetn,bench_pixels_per_cycle,8
evp-eco-presetn,cell_area_um2,440445
evp-eco-presetn,core_area_um2,6.1394e+06
evp-eco-presetn,die_area_um2,6.25165e+06
evp-eco-presetn,excepted_endpoints,3588
evp-eco-presetn,exceptions,18
evp-eco-presetn,hold_slack_ns,0.101414
evp-eco-presetn,max_delays_ns,9.76562
evp-eco-presetn,period_ns,9.76562
evp-eco-presetn,power_mw,129.139
evp-eco-presetn,setup_slack_ns,0.733434
evp-eco-presetn,synth_cells,27461
evp-eco-presetn,timed_endpoints,34062
evp-eco-presetn,wire_length_um,2.77012e+06
evp_compact,bench_cycles,44469
evp_compact,bench_pixels_per_cycle,8
evp_compact,cell_area_um2,460895
evp_compact,core_area_um2,5.17417e+06
evp_compact,die_area_um2,5.28125e+06
evp_compact,excepted_endpoints,3564
evp_compact,exceptions,16
evp_compact,hold_slack_ns,0.078175
evp_compact,max_delays_ns,9.76562
evp_compact,period_ns,9.76562
evp_compact,power_mw,132.548
evp_compact,setup_slack_ns,1.4921
evp_compact,synth_cells,27967
evp_compact,timed_endpoints,34041
evp_compact,wire_length_um,2.89309e+06
evp_compact_fix,bench_cycles,44469
evp_compact_fix,bench_pixels_per_cycle,8
evp_compact_fix,cell_area_um2,464898
evp_compact_fix,core_area_um2,5.17417e+06
evp_compact_fix,die_area_um2,5.28125e+06
evp_compact_fix,excepted_endpoints,3564
evp_compact_fix,exceptions,16
evp_compact_fix,hold_slack_ns,0.078175
evp_compact_fix,max_delays_ns,9.76562
evp_compact_fix,period_ns,9.76562
evp_compact_fix,power_mw,132.553
evp_compact_fix,setup_slack_ns,1.49644
evp_compact_fix,synth_cells,28007
evp_compact_fix,timed_endpoints,34041
evp_compact_fix,wire_length_um,2.89744e+06
evp_compact_lp,bench_cycles,44469
evp_compact_lp,bench_pixels_per_cycle,8
evp_compact_lp,cell_area_um2,455499
evp_compact_lp,core_area_um2,5.17417e+06
evp_compact_lp,die_area_um2,5.28125e+06
evp_compact_lp,excepted_endpoints,3636
evp_compact_lp,exceptions,18
evp_compact_lp,hold_slack_ns,0.075639
evp_compact_lp,max_delays_ns,9.76562
evp_compact_lp,period_ns,9.76562
evp_compact_lp,power_mw,72.66
evp_compact_lp,setup_slack_ns,1.17044
evp_compact_lp,synth_cells,28274
evp_compact_lp,timed_endpoints,34266
evp_compact_lp,wire_length_um,2.89659e+06
evp_compact_spares,synth_cells,27967
evp_fast,bench_cycles,44469
evp_fast,bench_pixels_per_cycle,8
evp_fast,cell_area_um2,460895
evp_fast,core_area_um2,5.17417e+06
evp_fast,die_area_um2,5.28125e+06
evp_fast,excepted_endpoints,3564
evp_fast,exceptions,16
evp_fast,hold_slack_ns,0.078175
evp_fast,max_delays_ns,8.68056
evp_fast,period_ns,8.68056
evp_fast,pixel_rate_mpixel_s,921.6
evp_fast,power_mw,143.543
evp_fast,setup_slack_ns,0.407034
evp_fast,synth_cells,27967
evp_fast,timed_endpoints,34041
evp_fast,wire_length_um,2.89309e+06
evp_fast_fix,bench_cycles,44469
evp_fast_fix,bench_pixels_per_cycle,8
evp_fast_fix,cell_area_um2,464898
evp_fast_fix,core_area_um2,5.17417e+06
evp_fast_fix,die_area_um2,5.28125e+06
evp_fast_fix,excepted_endpoints,3564
evp_fast_fix,exceptions,16
evp_fast_fix,hold_slack_ns,0.078175
evp_fast_fix,max_delays_ns,8.68056
evp_fast_fix,period_ns,8.68056
evp_fast_fix,pixel_rate_mpixel_s,921.6
evp_fast_fix,power_mw,143.549
evp_fast_fix,setup_slack_ns,0.411374
evp_fast_fix,synth_cells,28007
evp_fast_fix,timed_endpoints,34041
evp_fast_fix,wire_length_um,2.89744e+06
evp_fast_lp,bench_cycles,44469
evp_fast_lp,bench_pixels_per_cycle,8
evp_fast_lp,cell_area_um2,455499
evp_fast_lp,core_area_um2,5.17417e+06
evp_fast_lp,die_area_um2,5.28125e+06
evp_fast_lp,excepted_endpoints,3636
evp_fast_lp,exceptions,18
evp_fast_lp,hold_slack_ns,0.075639
evp_fast_lp,max_delays_ns,8.68056
evp_fast_lp,period_ns,8.68056
evp_fast_lp,pixel_rate_mpixel_s,921.6
evp_fast_lp,power_mw,75.8967
evp_fast_lp,setup_slack_ns,0.085367
evp_fast_lp,synth_cells,28274
evp_fast_lp,timed_endpoints,34266
evp_fast_lp,wire_length_um,2.89659e+06
evp_presetn,bench_cycles,44469
evp_presetn,bench_pixels_per_cycle,8
evp_presetn,cell_area_um2,438692
evp_presetn,core_area_um2,6.1394e+06
evp_presetn,die_area_um2,6.25165e+06
evp_presetn,excepted_endpoints,3588
evp_presetn,exceptions,18
evp_presetn,hold_slack_ns,0.113978
evp_presetn,max_delays_ns,9.76562
evp_presetn,period_ns,9.76562
evp_presetn,power_mw,128.328
evp_presetn,setup_slack_ns,1.00341
evp_presetn,synth_cells,27461
evp_presetn,timed_endpoints,34062
evp_presetn,wire_length_um,2.76698e+06
