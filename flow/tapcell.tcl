# -----------------------------------------------------------------------------
# tapcell.tcl
# Macro halos and tap cells of the rows
# -----------------------------------------------------------------------------
# The rows are cut 10 um around every macro, which makes the halo, and the
# taps stand every 14 um in the rows that are left.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x 10 -halo_width_y 10
