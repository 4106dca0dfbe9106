# -----------------------------------------------------------------------------
# final.tcl
# Supply connections and the final database
# -----------------------------------------------------------------------------
read_db $::env(LAYOUT_ODB)

# Cells of the tree, the repairs, the antenna repair and the fill came after
# the grid, so their supply pins are joined here.
global_connect

source [file join [file dirname [info script]] drop_screens.tcl]
write_db $::env(LAYOUT_OUT)
