# -----------------------------------------------------------------------------
# evp_func.sdc
# Functional mode constraints of evp
# -----------------------------------------------------------------------------
set evp_mode        func
# The core_clk period is a setting of the layout and grade (EVP_CORE_PERIOD).
set evp_core_period $::env(EVP_CORE_PERIOD)
set evp_pclk_period 40.0

source constraints/evp_common.sdc
