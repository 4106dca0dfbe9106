# -----------------------------------------------------------------------------
# presetn.mk
# Frozen die with the presetn synchronizer fix
# -----------------------------------------------------------------------------

# ---- Base -------------------------------------------------------------------
# The released outline, pins, macros, grade and kit. The frozen die takes the
# fix by ECO on its routed databases (eco/presetn.mk), so this layout is
# never run through the flow. Its build folder holds the patched copy of the
# RTL and its synthesis, which sign-off of the mended layouts reads.
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/release.mk

GRADE_CONFIG_release = evp_presetn

# ---- Design -----------------------------------------------------------------
DESIGN_PATCHES = eco/presetn_fix.patch eco/presetn_request.patch eco/presetn_clear.patch

LAYOUT_FILES += flow/layouts/release.mk
