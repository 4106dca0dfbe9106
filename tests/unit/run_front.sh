#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_front.sh
# Build and run a unit testbench of the pipeline front
# -----------------------------------------------------------------------------
set -euo pipefail

unit=${1:?usage: run_front.sh pixel_in|tables|correct|common_mode [lanes]}
lanes=${2:-8}
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/front/unit/${unit}_$lanes
rtl=rtl
cells=${PDK_ROOT:?PDK_ROOT must point to the PDK}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# Another copy of the RTL and build folder, for the mutant runs
[[ -n ${FRONT_RTL:-} ]] && rtl=$(realpath "$FRONT_RTL")
[[ -n ${FRONT_WORK:-} ]] && work=$(realpath -m "$FRONT_WORK")

case $unit in
  pixel_in)    sources=("$rtl/evp_pixel_in.sv") ;;
  tables)      sources=("$rtl/evp_tables.sv" "$rtl/evp_sram_256x32.sv" "$rtl/evp_clock_gate.sv"
                        tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v) ;;
  correct)     sources=("$rtl/evp_correct.sv" "$rtl/evp_clock_gate.sv") ;;
  common_mode) sources=("$rtl/evp_common_mode.sv" "$rtl/evp_clock_gate.sv") ;;
  *)           echo "BENCH FAIL: unknown unit $unit"; exit 1 ;;
esac

for tool in verilator python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "BENCH FAIL: $tool not found"
    exit 1
  fi
done

mkdir -p "$work"
cd "$root"

# ---- Cases -------------------------------------------------------------------
plusargs=()
if [[ $unit != tables ]]; then
  python3 tests/unit/front_cases.py "$unit" --out "$work" --lanes "$lanes"
  plusargs+=(+stimulus="$work/${unit}_stimulus.hex")
  if [[ -f $work/${unit}_expect.hex ]]; then
    plusargs+=(+expect="$work/${unit}_expect.hex")
  fi
fi

# ---- Build -------------------------------------------------------------------
# The clock gate wraps a kit cell, so the kit's functional cell model is read.
parameters=()
if [[ $unit != correct ]]; then
  parameters+=(-GLANES="$lanes")
fi
verilator --binary --timing --timescale 1ns/1ps -j 4 -DFUNCTIONAL -DUNIT_DELAY= \
  --top-module "evp_${unit}_tb" "${parameters[@]}" -Mdir "$work/obj" \
  "tests/unit/evp_${unit}_tb.sv" "${sources[@]}" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$work/build.log" 2>&1 \
  || { tail -n 20 "$work/build.log"; echo "BENCH FAIL: build"; exit 1; }

# ---- Run ---------------------------------------------------------------------
# Common mode powers up with random register values, to show a missing reset.
if [[ $unit == common_mode ]]; then
  plusargs+=(+verilator+rand+reset+2 +verilator+seed+${FRONT_SEED:-7})
fi
"$work/obj/Vevp_${unit}_tb" "${plusargs[@]}" +verilator+quiet | tee "$work/run.log"

[ "$(tail -n 1 "$work/run.log")" = "BENCH PASS" ]
