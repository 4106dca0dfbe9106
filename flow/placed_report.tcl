# -----------------------------------------------------------------------------
# placed_report.tcl
# DEF and slow-corner timing of the placed design
# -----------------------------------------------------------------------------
set report_dir $::env(REPORT_DIR)

read_liberty $::env(SLOW_LIB)
foreach lib $::env(SRAM_VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
source [file join [file dirname [info script]] drop_screens.tcl]
write_def $::env(LAYOUT_DEF)

# ---- Timing -----------------------------------------------------------------
# Functional mode at ss_100C_1v60, ideal clocks, wires from the placement.
read_sdc constraints/evp_func.sdc
source $::env(LAYOUT_SET_RC)
estimate_parasitics -placement

report_wns -digits 3                                      > $report_dir/placed_wns.rpt
report_tns -digits 3                                      >> $report_dir/placed_wns.rpt
report_worst_slack -max -digits 3                         >> $report_dir/placed_wns.rpt
report_worst_slack -min -digits 3                         >> $report_dir/placed_wns.rpt
report_checks -path_delay max -group_path_count 5000 -format end > $report_dir/placed_endpoints.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 \
                                                          > $report_dir/placed_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
                                                          > $report_dir/placed_electrical.rpt
report_design_area                                        > $report_dir/placed_area.rpt
