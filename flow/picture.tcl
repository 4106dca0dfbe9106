# -----------------------------------------------------------------------------
# picture.tcl
# Layout picture of a DEF without the supply grid
# -----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# The grid and its pins cover the whole core, so they are taken out of this
# copy of the layout to let the cells and macros show.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
        foreach bterm [$net getBTerms] {
            odb::dbBTerm_destroy $bterm
        }
    }
}
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE)
