// -----------------------------------------------------------------------------
// lint.vlt
// Lint waivers for the RTL
// -----------------------------------------------------------------------------

`verilator_config

// ---- Kit cells --------------------------------------------------------------

// The cell library is read as black boxes, whose outputs have no driver.
lint_off -file "*sky130_fd_sc_hd__blackbox.v"

// ---- Interface names --------------------------------------------------------

// Port names are fixed by the interface description.
lint_off -rule SYMRSVDWORD -file "*" -match "*'abort'*"

// ---- Unread inputs ----------------------------------------------------------

// scan_in is connected when the chains are stitched in the layout.
lint_off -rule UNUSEDSIGNAL -file "*rtl/evp.sv" -match "*'scan_in'*"

// The byte offset of an APB address is ignored.
lint_off -rule UNUSEDSIGNAL -file "*rtl/evp_regs.sv" -match "*'req_addr'[1:0]*"

// At eight lanes the binning carries two of the three group bits.
lint_off -rule UNUSEDSIGNAL -file "*rtl/evp_bin.sv" -match "*'ev_group'[2]*"

// The register map is the same at both lane counts.
lint_off -rule UNUSEDPARAM -file "*rtl/evp_regs.sv" -match "*'LANES'*"

// ---- Reset as data ----------------------------------------------------------

// The holding registers have no reset, and the synchronized presetn only
// holds off their capture while the core may still be reading them.
lint_off -rule SYNCASYNCNET -file "*rtl/evp.sv" -match "*'evp.pclk_rst_n'*"
