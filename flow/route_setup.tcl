# -----------------------------------------------------------------------------
# route_setup.tcl
# Padding, layers and capacity ahead of global route
# -----------------------------------------------------------------------------
set flow_dir [file dirname [info script]]
source [file join $flow_dir tie_padding.tcl]
source [file join $flow_dir route_layers.tcl]
