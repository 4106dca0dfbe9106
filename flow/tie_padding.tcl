# -----------------------------------------------------------------------------
# tie_padding.tcl
# Keeps a free site beside tie and and2_0 cells
# -----------------------------------------------------------------------------
# The npc layers of conb_1 and and2_0 leave a notch under 0.27 um (npc.2)
# against some neighbours (o21ai_0, and3_1, a21boi_*, buf_1, clkbuf_1). Each
# legalization after this keeps one site free on either side of them.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1 -right 1
