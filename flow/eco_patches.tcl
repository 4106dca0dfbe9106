# -----------------------------------------------------------------------------
# eco_patches.tcl
# Metal patches of the routed layout
# -----------------------------------------------------------------------------
# Each line of the list names a net, a layer and a box in microns. The box
# is added to the net's own wire, to fill a notch or hole of that net that
# sign-off found and the router does not check. A line whose net is gone
# or whose box lies outside the net's wire stops the stage, since the list
# then belongs to another layout.
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

set text [open $::env(ECO_PATCHES)]
set patched 0
foreach line [split [read $text] \n] {
    set fields [regexp -inline -all {\S+} [lindex [split $line #] 0]]
    if {![llength $fields]} {
        continue
    }
    if {[llength $fields] != 6} {
        utl::error FLW 960 "Patch line '$line' does not hold a net, a layer and four coordinates."
    }
    lassign $fields name layer_name x1 y1 x2 y2
    set net   [$block findNet $name]
    set layer [$tech findLayer $layer_name]
    if {$net eq "NULL" || $layer eq "NULL" || [$net getWire] eq "NULL"} {
        utl::error FLW 961 "Patch of $name on $layer_name: no such routed net or layer."
    }
    lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}] x1 y1 x2 y2
    set box [[$net getWire] getBBox]
    if {$x1 < [$box xMin] || $y1 < [$box yMin] || $x2 > [$box xMax] || $y2 > [$box yMax]} {
        utl::error FLW 962 "Patch of $name on $layer_name lies outside the net's wire."
    }

    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath $layer ROUTED
    $encoder addPoint $x $y
    $encoder addRect [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]
    $encoder end
    incr patched
}
close $text
utl::info FLW 963 "Added $patched metal patches."
