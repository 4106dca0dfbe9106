# -----------------------------------------------------------------------------
# pdn.tcl
# Power grid of evp on vccd1 and vssd1
# -----------------------------------------------------------------------------

# ---- Supplies ---------------------------------------------------------------
add_global_connection -net vccd1 -pin_pattern {^VPWR$}  -power
add_global_connection -net vccd1 -pin_pattern {^VPB$}
add_global_connection -net vccd1 -pin_pattern {^vccd1$}
add_global_connection -net vssd1 -pin_pattern {^VGND$}  -ground
add_global_connection -net vssd1 -pin_pattern {^VNB$}
add_global_connection -net vssd1 -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power vccd1 -ground vssd1

# ---- Standard cell grid -----------------------------------------------------
# Rails on met1, met4 straps over the cell areas and met5 straps over the
# whole core. The met5 straps are the block's supply pins. At 1.6 um the
# met5 straps took a single via4 over each macro ring, and sign-off's drop
# analysis put up to 2.70 mA on three of them (limit 2.49 mA). At 3.2 um
# every join but those at the ring ends has two cuts.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe  -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe  -grid core_grid -layer met4 -width 1.60 -pitch 27.14 -offset 13.57
add_pdn_stripe  -grid core_grid -layer met5 -width 3.20 -pitch 27.20 -offset 13.60
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# ---- Memory macros ----------------------------------------------------------
# The macros' own met4 rings take the met5 straps that cross them.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro \
    -cells {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}
