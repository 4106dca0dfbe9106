# -----------------------------------------------------------------------------
# post_global_route.tcl
# Port clock balance and antenna repair after global route
# -----------------------------------------------------------------------------
set flow_dir [file dirname [info script]]
source [file join $flow_dir port_clock.tcl]
source [file join $flow_dir antenna_repair.tcl]
