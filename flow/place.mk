# -----------------------------------------------------------------------------
# place.mk
# Placement settings of the evp block
# -----------------------------------------------------------------------------
export PLACE_DENSITY                 = 0.40

# The window and common-mode logic packs to the target density at the centre
# of the logic band, where only met1 and met3 run across and global route
# overflowed on both. Two sites of padding on either side of every cell in
# global placement spread that logic over more of the band.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(EVP_ROOT)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(EVP_ROOT)/flow/capture_place.tcl
export SCAN_CHAIN_COUNT              = 16
export SCAN_PCLK_CHAIN               = 15

# Both legalizations of the stage keep the tie cells clear of their
# neighbours.
export PRE_DETAIL_PLACE_TCL             = $(EVP_ROOT)/flow/tie_padding.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(EVP_ROOT)/flow/tie_padding.tcl
