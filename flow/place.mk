# -----------------------------------------------------------------------------
# place.mk
# Placement settings of the evp block
# -----------------------------------------------------------------------------
export PLACE_DENSITY                 = 0.40
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(EVP_ROOT)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(EVP_ROOT)/flow/capture_place.tcl
export SCAN_CHAIN_COUNT              = 16
export SCAN_PCLK_CHAIN               = 15

