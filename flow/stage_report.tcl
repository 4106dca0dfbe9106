# -----------------------------------------------------------------------------
# stage_report.tcl
# DEF and timing at both corners of a layout stage
# -----------------------------------------------------------------------------
set report_dir $::env(REPORT_DIR)
set stage      $::env(REPORT_STAGE)

define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner fast $::env(FAST_LIB)
foreach lib $::env(SRAM_VIEW_LIBS) {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}
read_db $::env(LAYOUT_ODB)
source [file join [file dirname [info script]] drop_screens.tcl]
write_def $::env(LAYOUT_DEF)

# ---- Constraints ------------------------------------------------------------
set ::clock_tree_built 1
read_sdc constraints/evp_func.sdc
set_propagated_clock [all_clocks]
source $::env(LAYOUT_SET_RC)

# ---- Parasitics -------------------------------------------------------------
# Placed and tree stages take placement estimates, the global route its
# guides, and a routed layout the platform's extraction rules, or the
# kit update's rules of each corner.
switch $::env(REPORT_PARASITICS) {
    placement {
        estimate_parasitics -placement
    }
    global {
        estimate_parasitics -global_routing
    }
    extracted {
        define_process_corner -ext_model_index 0 X
        if {$::env(LAYOUT_RCX_DIR) eq ""} {
            extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
            write_spef $report_dir/${stage}.spef
            read_spef $report_dir/${stage}.spef
        } else {
            foreach {corner rules} {slow rcx_max fast rcx_min} {
                extract_parasitics -ext_model_file $::env(LAYOUT_RCX_DIR)/$rules.rules
                write_spef $report_dir/${stage}_$corner.spef
            }
            foreach corner {slow fast} {
                read_spef -corner $corner $report_dir/${stage}_$corner.spef
            }
        }
    }
}

# ---- Reports ----------------------------------------------------------------
set summary $report_dir/${stage}_timing.rpt
report_wns -digits 3                                                > $summary
report_tns -digits 3                                                >> $summary
report_worst_slack -max -digits 3                                   >> $summary
report_worst_slack -min -digits 3                                   >> $summary
report_tns -min -digits 3                                           >> $summary
foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
        set out [open $summary a]
        puts $out "$check $corner"
        close $out
        report_checks -path_delay $delay -scenes $corner -format slack_only >> $summary
    }
}

report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
    -digits 3 > $report_dir/${stage}_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
    -digits 3 > $report_dir/${stage}_hold_paths.rpt
report_checks -path_delay max -scenes slow -group_path_count 5000 -format end \
    > $report_dir/${stage}_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.rpt
report_clock_skew -digits 3                                         > $report_dir/${stage}_skew.rpt
report_design_area                                                  > $report_dir/${stage}_area.rpt
