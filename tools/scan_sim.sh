#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# scan_sim.sh
# Scan shift simulation of a layout netlist in Poppy
# -----------------------------------------------------------------------------

set -euo pipefail

usage="usage: scan_sim.sh NETLIST PROBE_DIR WORK_DIR"
netlist=${1:?$usage}
probes=${2:?$usage}
work=${3:?$usage}
seconds=${SCAN_SIM_SECONDS:-600}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# ---- Inputs -----------------------------------------------------------------

if [[ -z ${PDK_ROOT:-} ]]; then
  echo "SCAN FAIL: PDK_ROOT is not set"
  exit 1
fi
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

for file in "$netlist" "$probes/scan_chains.svh" tests/scan/evp_scan_tb.sv \
            tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
            "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  if [[ ! -s $file ]]; then
    echo "SCAN FAIL: missing $file"
    exit 1
  fi
done

if ! command -v poppy > /dev/null; then
  echo "SCAN FAIL: poppy not found"
  exit 1
fi

netlist=$(realpath "$netlist")
probes=$(realpath "$probes")
mkdir -p "$work"
work=$(realpath "$work")

# ---- Simulation -------------------------------------------------------------

# The flops get a unit delay of 1 ns rather than none. A clock gate or a tree
# buffer delays the clock by delta cycles only, and a flop behind one could
# otherwise sample the new value of its neighbour in the chain.
cd "$work"
status=0
timeout "$seconds" poppy sim --top evp_scan_tb --seed 1 --threads 4 --build-threads 4 \
  -DFUNCTIONAL '-DUNIT_DELAY=#1' -nospecify +incdir+"$probes" \
  "$root/tests/scan/evp_scan_tb.sv" "$netlist" \
  "$root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
  "$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
  > run.log 2>&1 || status=$?

{ grep -v "warning:" run.log || true; } | tail -n 25
if (( status == 124 )); then
  echo "SCAN FAIL: the simulation ran out of its ${seconds} s, log in $work/run.log"
  exit 1
fi
if (( status != 0 )) || ! grep -q "^SCAN PASS" run.log || grep -q "^SCAN MISS" run.log; then
  echo "SCAN FAIL: poppy exit $status, log in $work/run.log"
  exit 1
fi
