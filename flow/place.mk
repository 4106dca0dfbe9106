# -----------------------------------------------------------------------------
# place.mk
# Placement settings of the evp block
# -----------------------------------------------------------------------------
# At 0.60 the window and common mode stay together in the centre gap. At
# 0.40 the window spread out into the logic band, and its own wires
# overflowed the horizontal tracks there.
export PLACE_DENSITY                 = 0.60

# Only met1 and met3 run across the logic band, and global route overflowed
# on both where logic packed there. Two sites of padding on either side of
# every cell in global placement spread it out.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2

# The correction lanes are held under their tables from the first global
# placement on, so that the pins and the scan chains follow them.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(EVP_ROOT)/flow/regions.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(EVP_ROOT)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(EVP_ROOT)/flow/capture_place.tcl
export SCAN_CHAIN_COUNT              = 16
export SCAN_PCLK_CHAIN               = 15

# Both legalizations of the stage keep the tie cells clear of their
# neighbours.
export PRE_DETAIL_PLACE_TCL             = $(EVP_ROOT)/flow/tie_padding.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(EVP_ROOT)/flow/tie_padding.tcl
