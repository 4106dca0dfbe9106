# -----------------------------------------------------------------------------
# evp_shift.sdc
# Scan shift mode constraints of evp
# -----------------------------------------------------------------------------
set evp_mode        shift
set evp_core_period 40.0
set evp_pclk_period 40.0

source constraints/evp_common.sdc
