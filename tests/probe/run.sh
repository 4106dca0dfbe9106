#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh
# Directed runs of the whole block: the counters after an ABORT that falls on
# an event's edge
# -----------------------------------------------------------------------------
#
# usage: bash tests/probe/run.sh kill WORK_DIR
#        bash tests/probe/run.sh abort WORK_DIR
#
# Builds tests/probe/abort_count_tb.sv with the simulator that runs the
# released bench, once with rtl/ and once with rtl/ and the bit-20 survivor
# of u_common_mode in its place (tests/mutants/cm_total_carry_bit20.txt),
# all registers 0 at power-up. A run passes when it prints PROBE PASS.
#
#   kill    point A (junk 2100, row 19994, ABORT 22 cycles after the frame):
#           must pass on the original and fail on the survivor, which it then
#           kills; point C (ABORT 60 cycles after the frame) must pass on both.
#   abort   point B (junk 5100, otherwise as A) on the original: an event in
#           range counted as out of range. It fails while the bins classify
#           an event in flight at an ABORT by the slot before it, and is kept
#           as a listed miss (runs/r28_mutant_contract.rst, section 6).
#
# Exit 0 when every run gives the verdict it must, 1 otherwise, and 1 when a
# build or run fails or prints no verdict.

set -uo pipefail

usage="usage: bash tests/probe/run.sh kill|abort WORK_DIR"
mode=${1:?$usage}
work=${2:?$usage}
[[ $mode == kill || $mode == abort ]] || { echo "$usage"; exit 1; }
root=$(cd "$(dirname "$0")/../.." && pwd)

for tool in verilator python3; do
  command -v "$tool" > /dev/null || { echo "PROBE FAIL: $tool not found"; exit 1; }
done
[[ -n ${PDK_ROOT:-} ]] || { echo "PROBE FAIL: PDK_ROOT is not set"; exit 1; }

mkdir -p "$work" || { echo "PROBE FAIL: cannot make $work"; exit 1; }
work=$(realpath "$work")
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# build NAME RTL_DIR
build() {
  local name=$1 rtl=$2
  rm -rf "$work/$name"
  if ! verilator --binary --timing -Wno-fatal -j 4 --top-module abort_count_tb -I"$rtl" \
         -DFUNCTIONAL -DUNIT_DELAY= -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
         "$root"/tb/models/*.v "$root/tests/probe/abort_count_tb.sv" "$rtl"/*.sv \
         --Mdir "$work/$name" -o probe > "$work/$name.build.log" 2>&1; then
    echo "PROBE FAIL: $name does not build, log in $work/$name.build.log"
    exit 1
  fi
}

mkdir -p "$work/rtl_survivor"
rm -f "$work"/rtl_survivor/*.sv
cp "$root"/rtl/*.sv "$work/rtl_survivor/"
if ! bash "$root/tools/mutant_proof.sh" --patch cm_total_carry_bit20 "$work/patch" > "$work/patch.log" 2>&1; then
  echo "PROBE FAIL: the survivor cannot be patched, log in $work/patch.log"
  exit 1
fi
cp "$work/patch/evp_common_mode.sv" "$work/rtl_survivor/"
if cmp -s "$root/rtl/evp_common_mode.sv" "$work/rtl_survivor/evp_common_mode.sv"; then
  echo "PROBE FAIL: the survivor's copy equals the original"
  exit 1
fi

build original "$root/rtl"
[[ $mode == kill ]] && build survivor "$work/rtl_survivor"

status=0

# point NAME BUILD WANT PLUSARGS...: WANT is pass or fail.
point() {
  local name=$1 design=$2 want=$3 got counts
  shift 3
  "$work/$design/probe" +verilator+rand+reset+0 "$@" > "$work/$name.log" 2>&1
  if grep -q "^PROBE PASS" "$work/$name.log"; then got=pass
  elif grep -q "^PROBE FAIL" "$work/$name.log"; then got=fail
  else got=none; fi
  counts=$(awk '/probe: EVENT_COUNT/ { e = $3 } /probe: RANGE_COUNT/ { r = $3 } END { printf "EVENT_COUNT %s, RANGE_COUNT %s", e, r }' "$work/$name.log")
  printf "PROBE %-12s %-9s got %-4s wanted %-4s  %s\n" "$name" "$design" "$got" "$want" "$counts"
  [[ $got == "$want" ]] || status=1
}

case $mode in
  kill)
    point A_original original pass +row_at=19994 +abort_at=22 +junk=2100
    point A_survivor survivor fail +row_at=19994 +abort_at=22 +junk=2100
    point C_original original pass +row_at=19994 +abort_at=60 +junk=2100
    point C_survivor survivor pass +row_at=19994 +abort_at=60 +junk=2100
    if [[ $status -eq 0 ]]; then echo "MUTANT KILLED: cm_total_carry_bit20"; else echo "MUTANT KILL FAIL"; fi ;;
  abort)
    point B_original original pass +row_at=19994 +abort_at=22 +junk=5100
    point C_original original pass +row_at=19994 +abort_at=60 +junk=5100
    if [[ $status -eq 0 ]]; then echo "ABORT COUNT PASS"; else echo "ABORT COUNT FAIL"; fi ;;
esac
exit $status
