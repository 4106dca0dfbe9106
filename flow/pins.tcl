# -----------------------------------------------------------------------------
# pins.tcl
# Pin edges of evp
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

# ---- Top edge ---------------------------------------------------------------
# The pixel stream arrives from the front end above the block. core_clk
# enters at the centre of the edge, over the middle of the clock tree.
set die_top    [expr {[$die yMax] / double($dbu)}]
set die_centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
place_pin -pin_name core_clk -layer met2 -location [list $die_centre $die_top] -force_to_die_boundary

set top_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match pix_* $name]} {
        lappend top_pins $name
    }
}
set_io_pin_constraint -region top:* -pin_names $top_pins

# ---- Bottom edge ------------------------------------------------------------
# Readout, APB, interrupt, pclk, resets and test.
set bottom_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {$name ne "core_clk" && ![string match pix_* $name]} {
        lappend bottom_pins $name
    }
}
set_io_pin_constraint -region bottom:* -pin_names $bottom_pins
