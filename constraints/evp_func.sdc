# -----------------------------------------------------------------------------
# evp_func.sdc
# Functional mode constraints of evp
# -----------------------------------------------------------------------------
set evp_mode        func
set evp_core_period 9.765625
set evp_pclk_period 40.0

source constraints/evp_common.sdc
