# -----------------------------------------------------------------------------
# repair_setup.tcl
# Padding and barred cells ahead of the placement repair
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] tie_padding.tcl]

# ---- Barred cells -----------------------------------------------------------
# The stock timing repair after placement reads no don't-use list of its
# own, and under the kit update it chose 36 banned strength-16 cells.
set_dont_use $::env(DONT_USE_CELLS)
