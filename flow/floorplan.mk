# -----------------------------------------------------------------------------
# floorplan.mk
# Floorplan settings of the evp block
# -----------------------------------------------------------------------------
# The outline and the macro rows and columns are settings of each layout
# (flow/layouts).
export MACRO_PLACEMENT_TCL = $(EVP_ROOT)/flow/macro_place.tcl

# The stock macro step adds no halos of its own, since the row cuts of
# tapcell.tcl make them.
export MACRO_PLACE_HALO    = 0 0
export TAPCELL_TCL         = $(EVP_ROOT)/flow/tapcell.tcl
export PDN_TCL             = $(EVP_ROOT)/flow/pdn.tcl
export IO_CONSTRAINTS      = $(EVP_ROOT)/flow/pins.tcl
export FASTROUTE_TCL       = $(EVP_ROOT)/flow/route_layers.tcl
export POST_FLOORPLAN_TCL  = $(EVP_ROOT)/flow/scan_replace.tcl
export FLOW_SDC_FILE       = $(EVP_ROOT)/constraints/evp_flow.sdc

