#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# xcheck_sim.sh
# Four-state reset check of the top in Poppy
# -----------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# ---- Inputs -----------------------------------------------------------------

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
if (( ${#rtl[@]} == 0 )); then
  echo "XCHECK FAIL: no RTL files in design.json"
  exit 1
fi

sources=()
for file in "${rtl[@]}" tb/models/*.v tests/xcheck/evp_xcheck_tb.sv; do
  if [[ ! -f $file ]]; then
    echo "XCHECK FAIL: missing $file"
    exit 1
  fi
  sources+=("$root/$file")
done

if ! command -v poppy > /dev/null; then
  echo "XCHECK FAIL: poppy not found"
  exit 1
fi

# ---- Simulation -------------------------------------------------------------

# The kit's functional cell models stand in for the clock gate cells.
build=$root/build/ctrl/xcheck
mkdir -p "$build"
cd "$build"

status=0
timeout 300 poppy sim --top evp_xcheck_tb --seed 1 --threads 4 --build-threads 4 \
  -DFUNCTIONAL -DUNIT_DELAY= -nospecify \
  "${sources[@]}" -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
  > run.log 2>&1 || status=$?

grep -v "warning:" run.log | tail -n 20
if (( status != 0 )) || ! grep -qx "XCHECK PASS" run.log; then
  echo "XCHECK FAIL: poppy exit $status, log in $build/run.log"
  exit 1
fi
