# -----------------------------------------------------------------------------
# macro_gates.tcl
# Places each macro port's clock gate at its clock pin
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] clock_sinks.tcl]

# The read capture registers go to their pins first (flow/capture_place.tcl).
source [file join [file dirname [info script]] capture_place.tcl]

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set offset [expr {11 * $dbu}]

# Each gate that drives a macro clock pin alone is moved just outside the
# halo in front of that pin, on whichever macro edge the pin lies, so that
# its output wire stays short and no gate wiring crosses the centre gap.
# Detailed placement legalizes it afterwards.
set moved 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set box [$macro getBBox]
    foreach port {0 1} {
        set clock_pin [$macro findITerm clk$port]
        set gate_pin  [::tree_pin $clock_pin]
        if {$gate_pin eq $clock_pin} {
            continue
        }
        set gate  [$gate_pin getInst]
        set width [[$gate getMaster] getWidth]
        set pin   [$clock_pin getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set edges [list \
            [list [expr {$pin_x - [$box xMin]}] left] \
            [list [expr {[$box xMax] - $pin_x}] right] \
            [list [expr {$pin_y - [$box yMin]}] bottom] \
            [list [expr {[$box yMax] - $pin_y}] top]]
        set x [expr {$pin_x - $width / 2}]
        set y $pin_y
        switch [lindex [lsort -integer -index 0 $edges] 0 1] {
            left   { set x [expr {[$box xMin] - $offset - $width}] }
            right  { set x [expr {[$box xMax] + $offset}] }
            bottom { set y [expr {[$box yMin] - $offset}] }
            top    { set y [expr {[$box yMax] + $offset}] }
        }
        $gate setLocation $x $y
        incr moved
    }
}
if {$moved != 24} {
    utl::error FLW 945 "Placed $moved macro clock gates, not 24."
}
utl::info FLW 944 "Placed $moved macro clock gates at their clock pins."
