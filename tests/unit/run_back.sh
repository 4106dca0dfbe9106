#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_back.sh
# Build and run a unit testbench of the pipeline back
# -----------------------------------------------------------------------------
set -euo pipefail

unit=${1:?usage: run_back.sh bin|bank|readout [seed]}
seed=${2:-1}
root=$(cd "$(dirname "$0")/../.." && pwd)
cells=${PDK_ROOT:?PDK_ROOT must point to the PDK}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# Only the binning has a lane parameter, and its bench runs at both counts.
case $unit in
  bin)     sources=(rtl/evp_bin.sv rtl/evp_clock_gate.sv
                    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v")
           lane_counts=(8 4) ;;
  bank)    sources=(rtl/evp_bank.sv rtl/evp_sram_512x32.sv
                    tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v)
           lane_counts=(8) ;;
  readout) sources=(rtl/evp_readout.sv)
           lane_counts=(8) ;;
  *)       echo "BENCH FAIL: unknown unit $unit"; exit 1 ;;
esac

if ! command -v verilator > /dev/null; then
  echo "BENCH FAIL: verilator not found"
  exit 1
fi

cd "$root"

for lanes in "${lane_counts[@]}"; do
  work=$root/build/back/unit/$unit
  parameters=()
  if [[ $unit == bin ]]; then
    work=${work}_$lanes
    parameters+=(-GLANES="$lanes")
  fi
  mkdir -p "$work"

  # ---- Build -----------------------------------------------------------------
  # The clock gate of the binning wraps a kit cell, so the kit's functional
  # cell model is read for it.
  verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -DFUNCTIONAL -DUNIT_DELAY= \
    --top-module "evp_${unit}_tb" "${parameters[@]}" -Mdir "$work/obj" \
    "tests/unit/evp_${unit}_tb.sv" "${sources[@]}" > "$work/build.log" 2>&1 \
    || { tail -n 20 "$work/build.log"; echo "BENCH FAIL: build"; exit 1; }

  # ---- Run -------------------------------------------------------------------
  # A failed assertion stops the simulation before the bench prints its
  # verdict, so the exit status is checked as well as the last line.
  status=0
  "$work/obj/Vevp_${unit}_tb" +seed="$seed" +verilator+quiet | tee "$work/run.log" || status=$?
  if (( status != 0 )); then
    echo "BENCH FAIL: simulation exit status $status" | tee -a "$work/run.log"
    exit 1
  fi
  if [[ "$(tail -n 1 "$work/run.log")" != "BENCH PASS" ]]; then
    exit 1
  fi
done
