# -----------------------------------------------------------------------------
# free_regions.tcl
# Frees the placement regions ahead of the clock tree
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] tie_padding.tcl]

# ---- Regions ----------------------------------------------------------------
# The regions have done their work once global placement is legal. Kept,
# they bar the tree's buffers from the centre region, whose 9,000 registers
# were then clocked from its edges.
set block [ord::get_db_block]
set freed 0
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
    incr freed
}
utl::info FLW 985 "Freed $freed placement regions ahead of the clock tree."
