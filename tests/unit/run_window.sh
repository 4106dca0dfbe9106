#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_window.sh
# Build and run the window unit testbench
# -----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WINDOW_WORK:-$root/build/window/unit}
seed=${WINDOW_SEED:-1}
cells=${PDK_ROOT:?PDK_ROOT must point to the PDK}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

for tool in verilator python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "BENCH FAIL: $tool not found"
    exit 1
  fi
done

mkdir -p "$work"
cd "$root"

# ---- Cases -------------------------------------------------------------------
python3 tests/unit/window_cases.py --out "$work" --seed "$seed"

# ---- Build -------------------------------------------------------------------
# The clock gate wraps a library cell, whose functional model is read from the PDK.
if ! verilator --binary --timing -j 4 -DFUNCTIONAL -DUNIT_DELAY= \
    --top-module evp_window_tb -Mdir "$work/obj" \
    tests/unit/evp_window_tb.sv rtl/evp_window.sv rtl/evp_clock_gate.sv \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$work/build.log" 2>&1; then
  tail -n 20 "$work/build.log"
  echo "BENCH FAIL: build"
  exit 1
fi

# ---- Run ---------------------------------------------------------------------
"$work/obj/Vevp_window_tb" +stimulus="$work/window_stimulus.hex" \
  +expect="$work/window_expect.hex" +verilator+quiet | tee "$work/run.log"

[ "$(tail -n 1 "$work/run.log")" = "BENCH PASS" ]
