#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_ctrl.sh
# Build and run the register path testbench
# -----------------------------------------------------------------------------

set -euo pipefail

cd "$(dirname "$0")/../.."

build=build/ctrl/unit
mkdir -p "$build"

verilator --binary --timing --timescale 1ns/1ps -j 4 --top-module evp_ctrl_tb --Mdir "$build" -o evp_ctrl_tb \
  tests/unit/evp_ctrl_tb.sv rtl/evp_sync.sv rtl/evp_reset_sync.sv \
  rtl/evp_control.sv rtl/evp_regs.sv rtl/evp_apb.sv

"$build/evp_ctrl_tb" +verilator+quiet | tee "$build/run.log"
grep -qx "BENCH PASS" "$build/run.log"
