#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# abort_probe.sh
# Cover search of bin_abort.sv: a bin that classifies an event by the
# compare of another slot
# -----------------------------------------------------------------------------
#
# usage: bash tests/formal/abort_probe.sh WORK_DIR
#
# PROBE_BIN names another copy of the bin to search (rtl/evp_bin.sv by
# default), for example one whose valid flag drops with run.
#
# Prints the verdict and the step of the trace. Exit 0 when the cover is
# reached (the weakness is there), 1 when the search ends without it, 2 when
# the search cannot run or ends without a verdict (never read as either).

set -uo pipefail

work=${1:?usage: bash tests/formal/abort_probe.sh WORK_DIR}
root=$(cd "$(dirname "$0")/../.." && pwd)

for tool in sby yosys yosys-smtbmc yices-smt2; do
  command -v "$tool" > /dev/null || { echo "ABORT PROBE: UNDECIDED ($tool not found)"; exit 2; }
done

mkdir -p "$work" || { echo "ABORT PROBE: UNDECIDED (cannot make $work)"; exit 2; }
work=$(realpath "$work")
rm -rf "${work:?}"/*

files=("$root/tests/formal/step_regs.v" "$root/tests/formal/clock_gate_model.sv" "$root/rtl/evp_clock_gate.sv"
       "$root/rtl/evp_window.sv" "${PROBE_BIN:-$root/rtl/evp_bin.sv}" "$root/tests/formal/bin_abort.sv")
for file in "${files[@]}"; do
  [[ -s $file ]] || { echo "ABORT PROBE: UNDECIDED (missing $file)"; exit 2; }
done

{
  echo "[options]"
  echo "mode cover"
  echo "depth 60"
  echo "multiclock on"
  echo ""
  echo "[engines]"
  echo "smtbmc yices"
  echo ""
  echo "[script]"
  echo "read_verilog -formal step_regs.v"
  echo "read_slang --top bin_abort clock_gate_model.sv evp_clock_gate.sv evp_window.sv evp_bin.sv bin_abort.sv"
  echo "prep -top bin_abort"
  echo "memory_map"
  echo ""
  echo "[files]"
  for file in "${files[@]}"; do echo "$file"; done
} > "$work/probe.sby"

(cd "$work" && timeout 1800 sby -f probe.sby > probe.log 2>&1)
line=$(grep -o "DONE ([A-Z]*, rc=[0-9]*)" "$work/probe.log" | tail -n 1)
reached=$(grep -o "reached cover statement .* step [0-9]*" "$work/probe.log" | grep -v unreached | tail -n 1)
case $line in
  "DONE (PASS, rc=0)")
    if [[ -n $reached ]]; then
      echo "ABORT PROBE: cover reached (${reached##* at }), trace in $work/probe/engine_0/trace0.vcd"
      exit 0
    fi
    echo "ABORT PROBE: UNDECIDED (pass without a reached cover line, log in $work/probe.log)"
    exit 2 ;;
  "DONE (FAIL, rc="*)
    echo "ABORT PROBE: cover not reached in 60 steps (log in $work/probe.log)"
    exit 1 ;;
  *)
    echo "ABORT PROBE: UNDECIDED (${line:-no verdict}, log in $work/probe.log)"
    exit 2 ;;
esac
