#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh
# ABORT in each controller state, patched and released RTL
# -----------------------------------------------------------------------------
#
# usage: bash tests/abort_states/run.sh WORK_DIR [FIX_DESIGN]

set -uo pipefail

usage="usage: bash tests/abort_states/run.sh WORK_DIR [FIX_DESIGN]"
work=${1:?$usage}
root=$(cd "$(dirname "$0")/../.." && pwd)
fix_design=${2:-$root/build/fix/design.json}

for tool in verilator python3; do
  command -v "$tool" > /dev/null || { echo "ABORT STATES FAIL: $tool not found"; exit 1; }
done
[[ -n ${PDK_ROOT:-} ]] || { echo "ABORT STATES FAIL: PDK_ROOT is not set"; exit 1; }
[[ -f $fix_design ]] || { echo "ABORT STATES FAIL: no $fix_design, run make fix-rtl"; exit 1; }

mkdir -p "$work" || { echo "ABORT STATES FAIL: cannot make $work"; exit 1; }
work=$(realpath "$work")
fix_design=$(realpath "$fix_design")
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# files DESIGN_JSON: the RTL files it names, as paths from the project root
files() {
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$1"
}

# ---- Broken copy -------------------------------------------------------------
# The patched RTL with ABORT ignored in drain, which must fail
mapfile -t fix_files < <(cd "$root" && files "$fix_design")
[[ ${#fix_files[@]} -gt 0 ]] || { echo "ABORT STATES FAIL: $fix_design names no file"; exit 1; }
rm -rf "$work/broken_rtl" && mkdir -p "$work/broken_rtl"
for file in "${fix_files[@]}"; do
  cp "$root/$file" "$work/broken_rtl/" || { echo "ABORT STATES FAIL: cannot copy $file"; exit 1; }
done
sed -i 's/^    if (abort) begin$/    if (abort \&\& state != DRAIN) begin/' "$work/broken_rtl/evp_control.sv"
if cmp -s "$work/broken_rtl/evp_control.sv" "$root/rtl/evp_control.sv"; then
  echo "ABORT STATES FAIL: the broken copy of evp_control.sv equals the original"
  exit 1
fi

# ---- Build and run -----------------------------------------------------------
# build NAME FILE...
build() {
  local name=$1
  shift
  rm -rf "$work/$name"
  if ! (cd "$root" && verilator --binary --timing -Wno-fatal -j 4 --top-module abort_states_tb \
          -DFUNCTIONAL -DUNIT_DELAY= -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
          tb/models/*.v tests/abort_states/abort_states_tb.sv "$@" \
          --Mdir "$work/$name" -o abort_states) > "$work/$name.build.log" 2>&1; then
    echo "ABORT STATES FAIL: $name does not build, log in $work/$name.build.log"
    exit 1
  fi
}

status=0

# run NAME WANT: WANT is pass or fail.
run() {
  local name=$1 want=$2 got
  timeout 300 "$work/$name/abort_states" +verilator+rand+reset+2 +verilator+seed+7 > "$work/$name.log" 2>&1
  if grep -q '^BENCH PASS' "$work/$name.log"; then got=pass
  elif grep -q '^BENCH FAIL [0-9]* errors' "$work/$name.log"; then got=fail
  else got=none; fi
  printf 'ABORT STATES %-9s got %-4s wanted %-4s  log in %s\n' "$name" "$got" "$want" "$work/$name.log"
  [[ $got == "$want" ]] || status=1
}

mapfile -t released_files < <(cd "$root" && files design.json)
[[ ${#released_files[@]} -gt 0 ]] || { echo "ABORT STATES FAIL: design.json names no file"; exit 1; }
build fix "${fix_files[@]}"
build released "${released_files[@]}"
build broken "$work"/broken_rtl/*.sv

# The released RTL must fail, and only in the sweep, where its bins count the
# event at the ABORT's edge by the compare of the slot before it.
run fix pass
grep -E '^(ROW|PACKET|SWEEP counted)' "$work/fix.log"
run released fail
grep -E '^(BENCH FAIL sweep|SWEEP counted)' "$work/released.log"
if grep '^BENCH FAIL' "$work/released.log" | grep -v -E '^BENCH FAIL (sweep [0-9]+:|[0-9]+ errors)'; then
  echo "ABORT STATES FAIL: the released RTL fails outside the sweep"
  status=1
fi
run broken fail

if [[ $status -eq 0 ]]; then echo "ABORT STATES PASS"; else echo "ABORT STATES FAIL"; fi
exit $status
