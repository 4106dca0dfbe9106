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

# ---- Fixed order ------------------------------------------------------------
# A derivative outline takes the released layout's edges and order. Each pin
# moves to its released x scaled to the new width, on the met2 track grid
# and at least two tracks from the pin before it, so that the order holds.
if {[info exists ::env(PIN_ORDER_FILE)] && $::env(PIN_ORDER_FILE) ne ""} {
    set die_width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
    set die_y(top)    $die_top
    set die_y(bottom) [expr {[$die yMin] / double($dbu)}]
    set pitch  0.46
    set offset 0.23
    set order  [open $::env(PIN_ORDER_FILE)]
    set placed 0
    set last(top)    -1.0
    set last(bottom) -1.0
    while {[gets $order line] >= 0} {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        if {[regexp {^die_width\s+(\S+)} $line -> released_width]} {
            continue
        }
        if {![regexp {^(top|bottom)\s+(\S+)\s+(\S+)$} $line -> edge released_x name]} {
            utl::error FLW 990 "Unread line in $::env(PIN_ORDER_FILE): $line"
        }
        if {[$block findBTerm $name] eq "NULL"} {
            utl::error FLW 991 "Pin $name of $::env(PIN_ORDER_FILE) is not a port of evp."
        }
        if {$name eq "core_clk"} {
            set last($edge) $die_centre
            incr placed
            continue
        }
        set x [expr {$released_x * $die_width / $released_width}]
        set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
        set x [expr {max($x, $last($edge) + 2 * $pitch)}]
        set last($edge) $x
        place_pin -pin_name $name -layer met2 -location [list $x $die_y($edge)] \
            -pin_size {0.14 0.49} -force_to_die_boundary
        incr placed
    }
    close $order
    set signal_pins 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    if {$placed != $signal_pins} {
        utl::error FLW 992 "$::env(PIN_ORDER_FILE) places $placed of $signal_pins pins."
    }
    utl::info FLW 993 "Placed $placed pins in the released order."
}
