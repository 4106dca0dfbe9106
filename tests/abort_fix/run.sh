#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh
# ABORT sweep bench on RTL and gate-level netlists
# -----------------------------------------------------------------------------

set -uo pipefail

usage="usage: bash tests/abort_fix/run.sh test WORK_DIR PATCHED_DESIGN RELEASED_DESIGN
       bash tests/abort_fix/run.sh gates WORK_DIR NETLIST..."
mode=${1:-}
work=${2:-}
case $mode in
  test)  label="ABORT FIX TEST"; (( $# == 4 )) || { echo "$usage"; exit 1; } ;;
  gates) label="ABORT FIX GATES"; (( $# >= 3 )) || { echo "$usage"; exit 1; } ;;
  *)     echo "$usage"; exit 1 ;;
esac
shift 2

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# ---- Tools and kit ----------------------------------------------------------

for tool in verilator yosys python3 timeout; do
  command -v "$tool" > /dev/null || { echo "$label FAIL: $tool not found"; exit 1; }
done
[[ -n ${PDK_ROOT:-} ]] || { echo "$label FAIL: PDK_ROOT is not set"; exit 1; }
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd
for file in "$kit/verilog/primitives.v" "$kit/verilog/sky130_fd_sc_hd.v" "$kit/lib/sky130_fd_sc_hd__tt_025C_1v80.lib" \
            tests/abort_fix/abort_fix_tb.sv tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
            tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tests/gate_cells.py; do
  [[ -s $file ]] || { echo "$label FAIL: missing $file"; exit 1; }
done

mkdir -p "$work" || { echo "$label FAIL: cannot make $work"; exit 1; }

# ---- Build and run ----------------------------------------------------------

# build NAME SOURCES...: the sources name the cell models, as the kit's
# library for RTL or one model of each cell for a netlist. A module defined
# twice fails the build.
build() {
  local name=$1
  shift
  rm -rf "${work:?}/$name"
  mkdir -p "$work/$name"
  if ! timeout 1200 verilator --binary --timing -Wno-fatal -Werror-MODDUP -j 4 --x-initial unique --x-assign unique \
         --top-module abort_fix_tb -DFUNCTIONAL -DUNIT_DELAY= "$@" \
         tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
         tests/abort_fix/abort_fix_tb.sv --Mdir "$work/$name/obj" -o bench > "$work/$name/build.log" 2>&1; then
    echo "$label FAIL: $name does not build, log in $work/$name/build.log"
    exit 1
  fi
}

# run NAME PLUSARGS...: sets verdict to pass, fail or none, and points to the
# number of sweep points outside the allowed counts.
run() {
  local name=$1 log=$work/$1/run.log start
  shift
  start=$SECONDS
  timeout 60 "$work/$name/obj/bench" +verilator+quiet "$@" > "$log" 2>&1
  case $(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1) in
    "BENCH PASS") verdict=pass ;;
    "BENCH FAIL"*) verdict=fail ;;
    *) verdict=none ;;
  esac
  points=$(grep -c '^BENCH FAIL point' "$log")
  printf "%-30s %-4s  %2d points outside, %3d s, log in %s\n" "$name" "$verdict" "$points" \
    $((SECONDS - start)) "$log"
}

# table NAME...: EVENT_COUNT and RANGE_COUNT of each point, a column a run
table() {
  local name
  for name in "$@"; do
    echo "== $name"
    grep -E '^point [0-9]+:' "$work/$name/run.log"
  done | awk '
    /^== / { names[++columns] = $2; width[columns] = length($2) > 8 ? length($2) : 8; next }
    { point = $2; sub(":", "", point); events = $4; sub(",", "", events); ranges = $6; sub(",", "", ranges)
      counts[point, columns] = "(" events ", " ranges ")"
      if (!(point in seen)) { seen[point] = 1; order[++rows] = point } }
    END { line = sprintf("%-6s", "point")
          for (c = 1; c <= columns; c++) line = line sprintf("  %-*s", width[c], names[c])
          sub(/ +$/, "", line)
          print line
          for (row = 1; row <= rows; row++) {
            line = sprintf("%-6s", order[row])
            for (c = 1; c <= columns; c++) line = line sprintf("  %-*s", width[c], counts[order[row], c])
            sub(/ +$/, "", line)
            print line } }'
}

# rtl_files DESIGN_JSON: the RTL files that a design file names
rtl_files() {
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$1"
}

status=0

case $mode in

  # ---- Patched and released RTL ---------------------------------------------
  test)
    patched_design=$1
    released_design=$2
    for design in "$patched_design" "$released_design"; do
      [[ -s $design ]] || { echo "$label FAIL: missing $design"; exit 1; }
    done
    mapfile -t patched_files < <(rtl_files "$patched_design")
    mapfile -t released_files < <(rtl_files "$released_design")
    (( ${#patched_files[@]} > 0 && ${#released_files[@]} > 0 )) || { echo "$label FAIL: no RTL files"; exit 1; }

    kit_library=(-v "$kit/verilog/primitives.v" -v "$kit/verilog/sky130_fd_sc_hd.v")
    build patched "${kit_library[@]}" "${patched_files[@]}"
    build released "${kit_library[@]}" "${released_files[@]}"
    run patched
    patched_verdict=$verdict
    run released
    released_verdict=$verdict
    released_points=$points
    table patched released

    if [[ $patched_verdict != pass ]]; then
      echo "$label FAIL: the bench does not pass on the patched RTL ($patched_design)"
      status=1
    fi
    if [[ $released_verdict != fail ]] || (( released_points == 0 )); then
      echo "$label FAIL: the bench finds no sweep point outside the allowed counts on the released RTL ($released_design)"
      status=1
    fi
    ;;

  # ---- Netlists ---------------------------------------------------------------
  # Verilator takes the new output of a user-defined primitive at once, so a
  # flop of the kit's models can pass the value of its neighbour on in the
  # same edge. Cells are therefore modelled from the Liberty file, and only
  # the cells that it leaves out (the clock gates, fill and tap) come from the
  # kit's models, one definition of each (tests/gate_cells.py).
  gates)
    cells=$work/cells/gate_cells.v
    mkdir -p "$work/cells"
    present=()
    for netlist in "$@"; do
      [[ -s $netlist ]] && present+=("$netlist")
    done
    if ! python3 tests/gate_cells.py --liberty "$kit/lib/sky130_fd_sc_hd__tt_025C_1v80.lib" \
           --kit "$kit/verilog/primitives.v" "$kit/verilog/sky130_fd_sc_hd.v" --out "$cells" \
           ${present[0]:+--netlist "${present[@]}"} > "$work/cells/gate_cells.log" 2>&1; then
      echo "$label FAIL: no cell models, log in $work/cells/gate_cells.log"
      exit 1
    fi

    names=()
    for netlist in "$@"; do
      [[ -s $netlist ]] || { echo "$label FAIL: missing netlist $netlist"; status=1; continue; }
      name=$(echo "$netlist" | sed -e 's|^build/||' -e 's|[/.]|_|g')
      build "$name" "$cells" "$netlist"
      run "$name" +verilator+rand+reset+2 +verilator+seed+1
      names+=("$name")
      [[ $verdict == pass ]] || { echo "$label FAIL: the bench does not pass on $netlist"; status=1; }
    done
    (( ${#names[@]} > 0 )) && table "${names[@]}"
    ;;
esac

if (( status == 0 )); then
  echo "$label PASS"
else
  echo "$label FAIL"
fi
exit $status
