# -----------------------------------------------------------------------------
# eco_report.tcl
# Timing of one mode at the new capacitance
# -----------------------------------------------------------------------------
set kit_dir $::env(ECO_KIT)
set mode    $::env(REPORT_MODE)
set prefix  $::env(REPORT_PREFIX)

define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner fast $::env(FAST_LIB)
foreach lib $::env(SRAM_VIEW_LIBS) {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}
read_db $::env(LAYOUT_ODB)

set ::clock_tree_built 1
read_sdc constraints/evp_$mode.sdc
set_propagated_clock [all_clocks]
source $kit_dir/set_rc.tcl

# ---- Parasitics -------------------------------------------------------------
define_process_corner -ext_model_index 0 X
foreach {corner rules} {slow rcx_max fast rcx_min} {
    extract_parasitics -ext_model_file $kit_dir/$rules.rules
    write_spef ${prefix}_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner ${prefix}_$corner.spef
}

# ---- Reports ----------------------------------------------------------------
set summary ${prefix}_timing.rpt
set out [open $summary w]
puts $out "mode $mode, [file tail $::env(LAYOUT_ODB)], extracted with the kit's scaled rules"
close $out
foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
        set out [open $summary a]
        puts $out "\n$check $corner"
        close $out
        report_checks -path_delay $delay -scenes $corner -format slack_only >> $summary
    }
}
report_clock_skew -digits 3 >> $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 > ${prefix}_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > ${prefix}_hold_paths.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
