# -----------------------------------------------------------------------------
# capture_place.tcl
# Pulls the read capture registers to their macro pins
# -----------------------------------------------------------------------------
# A read data pin allows 27.56 fF, about 100 um of wire at the slow corner,
# so each load that global placement left further out is moved just outside
# the halo in front of its pin. Detailed placement legalizes it afterwards.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set reach  [expr {60 * $dbu}]
set offset [expr {14 * $dbu}]

set moved 0
foreach macro [$block getInsts] {
    if {![string match sky130_sram_* [[$macro getMaster] getName]]} {
        continue
    }
    set macro_box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {![string match dout* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [$iterm getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        if {$pin_y < ([$macro_box yMin] + [$macro_box yMax]) / 2} {
            set target_y [expr {[$macro_box yMin] - $offset}]
        } else {
            set target_y [expr {[$macro_box yMax] + $offset}]
        }
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set cell [$load getInst]
            if {[[$cell getMaster] getType] ne "CORE"} {
                continue
            }
            lassign [$cell getLocation] cell_x cell_y
            set width [[$cell getMaster] getWidth]
            if {abs($cell_x + $width / 2 - $pin_x) + abs($cell_y - $pin_y) > $reach} {
                $cell setLocation [expr {$pin_x - $width / 2}] $target_y
                incr moved
            }
        }
    }
}
utl::info FLW 940 "Moved $moved read data loads next to their macro pins."

# The partial blockages at the centre's inner corners (flow/regions.tcl)
# shape global placement alone. Kept in the database, they made the
# legalizations after the tree and after global route move cells by up to
# 167 um, and one full adder then drove 267 um at a slew of 1.09 ns, so
# they go once global placement is done.
source [file join [file dirname [info script]] drop_screens.tcl]
