run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow_tracks,drc,area_um2,utilization_pct
r01a_no_repair,2026-12-23,,place,-1.338,-9.070,0.313,,,3527435,50.7
r01b_exceptions_lost,2026-12-23,,place,-0.608,-1.089,0.326,,,3524879,
r01c_sdc_read_again,2026-12-23,,place,0.670,0.000,0.305,,,,
r02_read_capture,2026-12-23,,place,1.257,0.000,0.306,,,,50.6
r03_density_0.55,2026-12-23,,groute,0.499,0.000,0.299,1420,,3520405,50.6
r03_density_0.45,2026-12-23,,groute,0.242,0.000,,298,,,
r03_density_0.40,2026-12-23,,groute,0.486,0.000,0.311,308,,3529461,50.7
r03_density_0.30,2026-12-23,,groute,0.492,0.000,,512,,,
r04_halo_row_cuts,2026-12-23,,groute,0.640,0.000,0.289,152,,3522449,50.6
r05_baseline,2026-12-23,,groute,0.640,0.000,0.289,152,,3522449,50.6
r06_signoff,2026-12-23,0d3e259,signoff,1.353,0.000,0.057,0,0,3562995,51.3
r07a_tree_limit_0.3,2026-12-23,,cts,1.100,0.000,-0.070,,,,
r07b_tree_limit_0.2,2026-12-23,,cts,0.610,0.000,-0.150,,,,
r07c_macro_pins_on_branches,2026-12-23,,final,1.329,0.000,0.098,103,0,,
r08a_first_route,2026-12-23,,grt,1.117,0.000,0.149,727,,,
r08b_centre_gap_blockage,2026-12-23,,grt,0.526,0.000,0.150,947,,,
r08c_placer_reads_reductions,2026-12-23,,grt,1.199,0.000,0.119,1232,,,
r08d_cell_padding_2,2026-12-23,,grt,1.273,0.000,0.142,135,,,
r08e_cell_padding_3,2026-12-23,,grt,0.809,0.000,0.126,130,,,
r09_routed_baseline,2026-12-23,,place,1.413,0.000,0.291,,,3535513,50.9
r09_routed_baseline,2026-12-23,,cts,1.230,0.000,0.146,,,3548969,51.1
r09_routed_baseline,2026-12-23,,grt,0.944,0.000,0.150,134,,3553705,51.2
r09_routed_baseline,2026-12-23,,route,1.103,0.000,0.119,,0,3553792,51.2
r09_routed_baseline,2026-12-23,,final,1.084,0.000,0.119,,0,3553792,51.2
r09_routed_baseline,2026-12-23,,signoff,0.955,0.000,0.061,,0,3553792,51.2
r10_fixed_outline,2026-12-23,f5226dc,place,,,,,,3524157,57.3
r10_fixed_outline,2026-12-23,f5226dc,grt,,,,1522,,,
r10_fixed_outline,2026-12-23,f5226dc,final,1.061,0.000,0.137,,0,,57.7
r10_fixed_outline,2026-12-23,f5226dc,signoff,1.058,0.000,0.118,,3,3494327,57.7
r11_npc_padding,2026-12-23,3c92133,final,0.959,0.000,0.111,,0,,
r11_npc_padding,2026-12-23,3c92133,signoff,0.957,0.000,0.103,,0,3499198,
r11_centre_gap,2026-12-23,7a96484,grt,0.960,0.000,,146,,,
r11_centre_gap,2026-12-23,7a96484,final,0.956,0.000,0.091,,0,,
r12_first_run,2026-12-23,7a96484,signoff,0.670,0.000,0.101,127,1,3474310,57.4
r12_signoff_pass,2026-12-23,f0240e7,place,,,,,,,57.1
r12_signoff_pass,2026-12-23,f0240e7,grt,,,,127,,,
r12_signoff_pass,2026-12-23,f0240e7,final,0.660,0.000,0.135,,0,,
r12_signoff_pass,2026-12-23,f0240e7,signoff,0.670,0.000,0.101,,0,3474310,57.4
r13_port_clock,2026-12-23,b1f760c,final,0.803,0.000,0.134,,,,
r15a_regions_to_halo,2026-12-23,,groute,0.644,0.000,0.259,96,,,
r15a_regions_to_halo,2026-12-23,,grt,-1.017,-11.199,0.115,114,,,
r15_correction_fence,2026-12-23,,place,1.253,0.000,0.423,,,3511265,57.1
r15_correction_fence,2026-12-23,,groute,0.799,0.000,0.363,62,,3511265,
r15_correction_fence,2026-12-23,,grt,0.758,0.000,0.149,65,,3524764,
r15_correction_fence,2026-12-23,,route,0.855,0.000,0.118,,0,3524936,
r16_closure,2026-12-23,c98a5ec,signoff,1.091,0.000,0.117,,0,3481318,57.5
r17_make_signoff,2026-12-23,63f95e7,signoff,,,,,0,,
r18_make_signoff,2026-12-24,0836e84,signoff,1.003,0.000,0.114,,0,3477643,57.4
r19a_eco,2026-12-24,73564f3,signoff,,,,,,,
r19b_eco,2026-12-24,6cf7ebe,signoff,0.340,0.000,0.124,,0,,
r20a_eco_limit_rounds,2026-12-24,,signoff,0.340,0.000,0.124,,,,
r20c_eco_margin25,2026-12-24,,signoff,-0.336,,,,,,
r20e_eco_repair_rounds,2026-12-24,,signoff,0.235,0.000,0.113,,,,
r20f_eco_clock_next_stage,2026-12-24,,signoff,0.279,0.000,0.124,,,,
r20g_eco_clock_clone,2026-12-24,,signoff,0.269,0.000,0.112,,,,
r20h_eco_macro_clock,2026-12-24,56560f5,signoff,0.269,0.000,0.112,16,,,
r21_make_signoff_frozen,2026-12-24,56560f5,signoff,1.003,0.000,0.114,,0,3477643,57.4
r21_make_signoff_eco,2026-12-24,56560f5,signoff,0.269,0.000,0.112,16,0,3479212,57.4
r22_eco_drive_sizing,2026-12-24,,signoff,0.745,0.000,0.101,16,,,
r23a_compact_first,2026-12-24,,groute,0.114,0.000,0.283,6608,,,
r23b_compact_gap_row_a,2026-12-24,,groute,,,,38136,,,
r23c_compact_register_file,2026-12-24,,groute,0.474,0.000,0.301,5773,,,
r23e_compact_side_boxes,2026-12-24,,groute,-0.284,-1.165,0.286,2313,,,
r23f_compact_pixel_position,2026-12-24,,groute,0.586,0.000,0.295,755,,,
r23f_compact_pixel_position,2026-12-24,,grt,-2.051,-62.457,-0.800,2584,,,
r23g_compact_padding_1,2026-12-24,,groute,0.407,0.000,0.297,933,,,
r23h_compact_free_regions,2026-12-24,,grt,0.918,0.000,0.149,2032,,,
r23h_compact_free_regions,2026-12-24,,final,0.766,0.000,0.113,,0,,68.3
r23i_compact_band_reach,2026-12-24,,groute,0.390,0.000,0.288,4920,,,
r23k_compact_clock_ndr,2026-12-24,,grt,0.784,0.000,0.124,996,,,
r23l_compact_clock_balance,2026-12-24,5c69781,place,,,,,,,67.6
r23l_compact_clock_balance,2026-12-24,5c69781,grt,0.705,0.000,0.150,996,,,
r23l_compact_clock_balance,2026-12-24,5c69781,final,0.779,0.000,0.105,,0,3520994,
r24_make_signoff_frozen,2026-12-24,a94ba19,signoff,1.003,0.000,0.114,,0,3477643,57.4
r24_make_signoff_eco,2026-12-24,a94ba19,signoff,0.745,0.000,0.101,,0,3479410,57.4
r24_make_signoff_compact,2026-12-24,a94ba19,signoff,0.925,0.000,0.086,996,0,3489420,68.0
r24b_eco_late_macro_pins,2026-12-24,c9c73ce,signoff,0.733,0.000,0.101,,0,3479396,57.4
r25_release_1_1_at_115mhz,2026-12-24,f11e21b,signoff,-0.160,-0.624,0.086,,,,68.0
r25a_flow_at_115mhz,2026-12-24,c110d70,groute,0.566,0.000,0.150,1128,,,
r25_cv_g_corner_screens,2026-12-24,04bd956,groute,0.514,0.000,0.118,771,,,
r25p_balance_rounds,2026-12-24,04bd956,final,0.433,0.000,0.124,771,0,,
r26_make_signoff_frozen,2026-12-24,6131e33,signoff,1.003,0.000,0.114,,0,3477643,57.4
r26_make_signoff_eco,2026-12-24,6131e33,signoff,0.733,0.000,0.101,,0,3479396,57.4
r26_make_signoff_compact,2026-12-24,6131e33,signoff,1.578,0.000,0.125,771,4,,68.3
r26_make_signoff_fast,2026-12-24,6131e33,signoff,0.493,0.000,0.125,771,4,,68.3
r27a_blockages_after_placement,2026-12-24,6393039,final,0.280,0.000,0.105,578,,,
r27b_port_buffer_refit,2026-12-24,,final,0.280,0.000,0.105,578,,,
r27c_port_buffer_rooms,2026-12-24,4649491,final,0.280,0.000,0.105,578,,,
r27_make_signoff_frozen,2026-12-24,4649491,signoff,1.003,0.000,0.114,,0,3477643,57.4
r27_make_signoff_eco,2026-12-24,4649491,signoff,0.733,0.000,0.101,,0,3479396,57.4
r27_make_signoff_compact,2026-12-24,4649491,signoff,1.492,0.000,0.078,578,0,3500052,68.3
r27_make_signoff_fast,2026-12-24,4649491,signoff,0.407,0.000,0.078,578,0,3500052,68.3
r30_signoff_compact_fix,2026-12-25,e821fbf,signoff,1.496,0.000,0.078,,0,3504056,68.3
r30_signoff_fast_fix,2026-12-25,e821fbf,signoff,0.411,0.000,0.078,,0,3504056,68.3
r31_make_signoff_frozen,2026-12-25,e821fbf,signoff,1.003,0.000,0.114,,0,3477643,57.4
r31_make_signoff_eco,2026-12-25,e821fbf,signoff,0.733,0.000,0.101,,0,3479396,57.4
r31_make_signoff_compact_fix,2026-12-25,e821fbf,signoff,1.496,0.000,0.078,,0,3504056,68.3
r31_make_signoff_fast_fix,2026-12-25,e821fbf,signoff,0.411,0.000,0.078,,0,3504056,68.3
r33a_lowpower_first_route,2026-12-25,,route,,,,,,,
r33b_lowpower_gated_macro_pins,2026-12-25,,final,0.351,0.000,0.119,,0,,68.3
r33c_lowpower_raise_on_extraction,2026-12-25,,final,,,,,0,,68.3
r33d_lowpower_leaf_slew,2026-12-25,,route,,,,,,,
r33e_lowpower_final,2026-12-25,3c36763,final,0.288,0.000,0.113,735,0,,68.3
r33_signoff_compact_lp,2026-12-25,3c36763,signoff,1.553,0.000,0.106,,0,3503798,68.3
r33_signoff_fast_lp,2026-12-25,3c36763,signoff,0.468,0.000,0.106,,0,3503798,68.3
r34_make_signoff_frozen,2026-12-25,06324fe,signoff,1.003,0.000,0.114,,0,3477643,57.4
r34_make_signoff_eco,2026-12-25,06324fe,signoff,0.733,0.000,0.101,,0,3479396,57.4
r34_make_signoff_compact_fix,2026-12-25,06324fe,signoff,1.496,0.000,0.078,,0,3504056,68.3
r34_make_signoff_fast_fix,2026-12-25,06324fe,signoff,0.411,0.000,0.078,,0,3504056,68.3
r34_make_signoff_compact_lp,2026-12-25,06324fe,signoff,1.553,0.000,0.106,,0,3503798,68.3
r34_make_signoff_fast_lp,2026-12-25,06324fe,signoff,0.468,0.000,0.106,,0,3503798,68.3
r37_make_signoff_frozen,2026-12-26,bc020b4,signoff,1.003,0.000,0.114,,0,3477643,57.4
r37_make_signoff_eco,2026-12-26,bc020b4,signoff,0.733,0.000,0.101,,0,3479396,57.4
r37_make_signoff_compact_fix,2026-12-26,bc020b4,signoff,1.496,0.000,0.078,,0,3504056,68.3
r37_make_signoff_fast_fix,2026-12-26,bc020b4,signoff,0.411,0.000,0.078,,0,3504056,68.3
r37_make_signoff_compact_lp_antenna,2026-12-26,bc020b4,signoff,1.773,0.000,0.140,,0,3499396,68.2
r37_make_signoff_fast_lp_antenna,2026-12-26,bc020b4,signoff,0.688,0.000,0.140,,0,3499396,68.2
r37_dev_signoff_presetn,2026-12-26,2bfb228,signoff,1.003,0.000,0.114,,0,3477703,57.4
r37_signoff_eco_presetn,2026-12-26,8aabe9f,signoff,0.733,0.000,0.101,,0,3479456,57.4
r37_signoff_fast_lp,2026-12-26,8aabe9f,signoff,0.688,0.000,0.140,,0,3499396,68.2
r37_signoff_compact_lp,2026-12-26,8aabe9f,signoff,1.773,0.000,0.140,,0,3499396,68.2
r38_make_signoff_presetn,2026-12-26,cacb947,signoff,1.003,0.000,0.114,,0,3477703,57.4
r38_make_signoff_eco_presetn,2026-12-26,cacb947,signoff,0.733,0.000,0.101,,0,3479456,57.4
r38_make_signoff_compact_lp,2026-12-26,cacb947,signoff,1.773,0.000,0.140,,0,3499396,68.2
r38_make_signoff_fast_lp,2026-12-26,cacb947,signoff,0.688,0.000,0.140,,0,3499396,68.2
r39_signoff_compact_lp_first_layout,2026-12-26,c82f64e,signoff,1.456,0.000,0.063,,0,3502871,68.3
r39_signoff_presetn_unbuffered,2026-12-26,ac6abbc,signoff,1.003,0.000,0.114,,0,3477770,57.4
r39e_lowpower_final,2026-12-26,b2797e2,final,0.333,0.000,0.046,860,0,,68.3
r39_release_presetn,2026-12-26,b2797e2,signoff,1.003,0.000,0.114,,0,3477775,57.4
r39_release_eco_presetn,2026-12-26,b2797e2,signoff,0.733,0.000,0.101,,0,3479528,57.5
r39_release_compact_lp,2026-12-26,b2797e2,signoff,1.456,0.000,0.063,,0,3502934,68.3
r39_release_fast_lp,2026-12-26,b2797e2,signoff,0.371,0.000,0.063,,0,3502934,68.3
r40a_presetn_eco_reset_pin,2026-12-27,,eco route,,,,,2,,
r40b_lowpower_balance_ran_on,2026-12-27,,route,,,,,,,
r40c_lowpower_final,2026-12-27,3cb7a9f,final,0.006,0.000,0.083,992,0,3522228,68.2
r40_signoff_presetn_record,2026-12-27,3cb7a9f,signoff,1.003,0.000,0.114,,0,3477850,57.4
r40_release_presetn,2026-12-27,3cb7a9f,signoff,1.003,0.000,0.114,,0,3477850,57.4
r40_release_eco_presetn,2026-12-27,3cb7a9f,signoff,0.733,0.000,0.101,,0,3479603,57.5
r40_release_compact_lp,2026-12-27,3cb7a9f,signoff,1.170,0.000,0.076,,0,3494657,68.2
r40_release_fast_lp,2026-12-27,3cb7a9f,signoff,0.085,0.000,0.076,,0,3494657,68.2
r40_release_evp,2026-12-27,19a4952,signoff,1.003,0.000,0.114,,0,,57.4
r40_release_eco,2026-12-27,19a4952,signoff,0.733,0.000,0.101,,0,,57.5
