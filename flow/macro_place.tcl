# -----------------------------------------------------------------------------
# macro_place.tcl
# Places the tables and banks in their bands
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---- Bands and columns ------------------------------------------------------
# Bottom edges of bank row A, bank row B and the table row, the left edges of
# the four bank columns, their orientations and where each table stands in
# its column, from the layout's settings. Mirrored columns put the port 0
# edges of columns 0 and 1 (and 2 and 3) face to face across one gap.
lassign $::env(MACRO_ROW_Y) row_a_y row_b_y table_y
set column_x      $::env(MACRO_COLUMN_X)
set column_orient $::env(MACRO_COLUMN_ORIENT)
set table_align   $::env(MACRO_TABLE_ALIGN)
set bank_width    683.10
set bank_height   416.54
set table_width   479.78
set halo          10.0


# ---- Find the macros --------------------------------------------------------
set tables {}
set banks  {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sky130_sram_* $master]} {
        continue
    }
    set name [$inst getName]
    # The database keeps the escaped name, as in g_bank\[3\].u_bank.
    if {![regexp {\\?\[(\d+)\\?\]} $name -> index]} {
        utl::error FLW 901 "No table or bank index in the macro name $name."
    }
    if {$master eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
        dict set tables $index $name
    } else {
        dict set banks $index $name
    }
}
if {[lsort -integer [dict keys $tables]] ne {0 1 2 3}} {
    utl::error FLW 902 "Expected tables 0 to 3, found [dict keys $tables]."
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
    utl::error FLW 903 "Expected banks 0 to 7, found [dict keys $banks]."
}

# ---- Place ------------------------------------------------------------------
# Column j holds table j over bank 2j (row B) and bank 2j+1 (row A).
for {set column 0} {$column < 4} {incr column} {
    set x      [lindex $column_x $column]
    set orient [lindex $column_orient $column]
    switch [lindex $table_align $column] {
        left    { set table_x $x }
        right   { set table_x [expr {$x + $bank_width - $table_width}] }
        default { set table_x [expr {$x + ($bank_width - $table_width) / 2.0}] }
    }
    set table_x [format %.2f [expr {round($table_x / 0.46) * 0.46}]]
    place_macro -macro_name [dict get $tables $column] -location [list $table_x $table_y] \
        -orientation $orient -exact
    place_macro -macro_name [dict get $banks [expr {2 * $column}]] -location [list $x $row_b_y] \
        -orientation $orient -exact
    place_macro -macro_name [dict get $banks [expr {2 * $column + 1}]] -location [list $x $row_a_y] \
        -orientation $orient -exact
}

foreach inst [$block getInsts] {
    if {[string match sky130_sram_* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# ---- Channel mouths ---------------------------------------------------------
# Soft blockages over the first 40 um at both ends of each segment of the
# channel between the bank rows, where the routes into the channel meet.
# Capture registers of the read pins lie further in, since those pins start
# 141 um from the bank edges.
set mouth      40.0
set channel_lo [expr {$row_a_y + $bank_height + $halo}]
set channel_hi [expr {$row_b_y - $halo}]
foreach x $column_x {
    foreach {lo hi} [list $x [expr {$x + $mouth}] [expr {$x + $bank_width - $mouth}] [expr {$x + $bank_width}]] {
        set blockage [odb::dbBlockage_create $block \
            [expr {round($lo * $dbu)}] [expr {round($channel_lo * $dbu)}] \
            [expr {round($hi * $dbu)}] [expr {round($channel_hi * $dbu)}]]
        $blockage setSoft
    }
}
