# -----------------------------------------------------------------------------
# tie_padding.tcl
# Keeps a free site beside every tie cell
# -----------------------------------------------------------------------------
# A conb_1 that abuts some cells (o21ai_0, and3_1) breaks the npc.2 rule of
# the kit. Each legalization after this keeps one site free on either side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
