# -----------------------------------------------------------------------------
# drop_screens.tcl
# Removes partial soft blockages ahead of a DEF
# -----------------------------------------------------------------------------
# The partial blockages at the inner corners of the centre region
# (flow/regions.tcl) are soft, so that detailed placement ignores them, and
# DEF takes no blockage that is both soft and partial. Every script that
# writes a DEF or the final database removes them first.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft] && [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}
