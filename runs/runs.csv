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
