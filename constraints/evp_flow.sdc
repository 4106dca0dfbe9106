# -----------------------------------------------------------------------------
# evp_flow.sdc
# Implementation constraints with the test inputs left free
# -----------------------------------------------------------------------------
# Synthesis and layout time both modes at once: functional clocks, with
# scan_en and test_mode free, so that shift paths get hold repair and scan_en
# gets a buffer tree.
set evp_mode        flow
set evp_core_period $::env(EVP_CORE_PERIOD)
set evp_pclk_period 40.0

source constraints/evp_common.sdc
