# -----------------------------------------------------------------------------
# global_route.tcl
# Trial global route of the placed design
# -----------------------------------------------------------------------------
set report_dir $::env(REPORT_DIR)

read_liberty $::env(SLOW_LIB)
foreach lib $::env(SRAM_VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
read_sdc constraints/evp_func.sdc
source $::env(LAYOUT_SET_RC)

# ---- Route ------------------------------------------------------------------
# Signals on met1 to met4. The lower layers lose more capacity to pin access
# and the met1 rails.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.20
set_global_routing_layer_adjustment met4 0.20

global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion.rpt -verbose

# ---- Timing -----------------------------------------------------------------
estimate_parasitics -global_routing
report_wns -digits 3                                      > $report_dir/groute_wns.rpt
report_tns -digits 3                                      >> $report_dir/groute_wns.rpt
report_worst_slack -max -digits 3                         >> $report_dir/groute_wns.rpt
report_worst_slack -min -digits 3                         >> $report_dir/groute_wns.rpt
report_checks -path_delay max -group_path_count 5000 -format end > $report_dir/groute_endpoints.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 3 > $report_dir/groute_paths.rpt

source [file join [file dirname [info script]] drop_screens.tcl]
write_db  $::env(LAYOUT_OUT)
write_def $::env(LAYOUT_DEF)
