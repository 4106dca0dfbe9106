# -----------------------------------------------------------------------------
# banned_patterns.txt
# Cells banned by the late kit update
# -----------------------------------------------------------------------------
# One glob a line, matched against the full cell names of the kit's Liberty.
# Every pattern must match at least one cell.

# ---- Delay cells ------------------------------------------------------------
sky130_fd_sc_hd__dlygate4sd*
sky130_fd_sc_hd__dlymetal6s*
sky130_fd_sc_hd__clkdlybuf4s*

# ---- Four-input multiplexers ------------------------------------------------
sky130_fd_sc_hd__mux4_*

# ---- Strength 16 buffers and inverters --------------------------------------
sky130_fd_sc_hd__buf_16
sky130_fd_sc_hd__clkbuf_16
sky130_fd_sc_hd__inv_16
sky130_fd_sc_hd__clkinv_16
