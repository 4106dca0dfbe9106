#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh
# ABORT and core reset sweep on RTL and netlists
# -----------------------------------------------------------------------------

set -uo pipefail

usage="usage: bash tests/abort_reset/run.sh test WORK_DIR DESIGN_JSON
       bash tests/abort_reset/run.sh gates WORK_DIR NETLIST..."
mode=${1:-}
work=${2:-}
case $mode in
  test)  label="ABORT RESET TEST"; (( $# == 3 )) || { echo "$usage"; exit 1; } ;;
  gates) label="ABORT RESET GATES"; (( $# >= 3 )) || { echo "$usage"; exit 1; } ;;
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
bench=tests/abort_reset/abort_reset_tb.sv
checker=(tests/port_clocks/port_clock_check.sv tests/port_clocks/port_clock_bind.sv)
for file in "$kit/verilog/primitives.v" "$kit/verilog/sky130_fd_sc_hd.v" "$kit/lib/sky130_fd_sc_hd__tt_025C_1v80.lib" \
            "$bench" tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
            tests/gate_cells.py "${checker[@]}"; do
  [[ -s $file ]] || { echo "$label FAIL: missing $file"; exit 1; }
done

mkdir -p "$work" || { echo "$label FAIL: cannot make $work"; exit 1; }

# ---- Build and run ----------------------------------------------------------

# build NAME SOURCES...: the sources name the cell models, as the kit's
# library for RTL or one model of each cell for a netlist. A module defined
# twice fails the build. The port clock checker of tests/port_clocks is bound
# to every macro model, so that an access that a core reset leaves open is
# reported, which the ports do not show.
build() {
  local name=$1 start=$SECONDS
  shift
  rm -rf "${work:?}/$name"
  mkdir -p "$work/$name"
  if ! timeout 1200 verilator --binary --timing -Wno-fatal -Werror-MODDUP -j 4 --x-initial unique --x-assign unique \
         --top-module abort_reset_tb -DFUNCTIONAL -DUNIT_DELAY= "$@" \
         tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
         "${checker[@]}" "$bench" --Mdir "$work/$name/obj" -o bench > "$work/$name/build.log" 2>&1; then
    echo "$label FAIL: $name does not build, log in $work/$name/build.log"
    exit 1
  fi
  printf "%-34s built in %3d s\n" "$name" $((SECONDS - start))
}

# run NAME SWEEP: sets verdict to pass, fail or none, points to the failing
# points and messages to the design's own error messages. Every run starts
# from random register and memory contents. A design error does not stop
# the run, so that the bench's own verdict is always reached.
run() {
  local name=$1 sweep=$2 log=$work/$1/run.log start=$SECONDS
  timeout "$run_limit" "$work/$name/obj/bench" +verilator+quiet +verilator+rand+reset+2 +verilator+seed+1 \
    +verilator+error+limit+1000000 +sweep="$sweep" > "$log" 2>&1
  case $(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1) in
    "BENCH PASS"*) verdict=pass ;;
    "BENCH FAIL watchdog"*) verdict=none ;;
    "BENCH FAIL"*) verdict=fail ;;
    *) verdict=none ;;
  esac
  points=$(grep -c '^point .* FAIL$' "$log")
  messages=$(grep -c '%Error' "$log")
  held=$(grep -c 'port clock check: .* access held open at' "$log")
  printf "%-34s %-4s  sweep %-13s %3d points failing, %d design errors (%d held open), %3d s, log in %s\n" \
    "$name" "$verdict" "$sweep" "$points" "$messages" "$held" $((SECONDS - start)) "$log"
}

# outcomes NAME: the outcome of each sweep over its offsets, runs of equal
# outcomes merged, and runs around one readout word that differ only in the
# number of words sent merged into a range of it
outcomes() {
  grep -E '^point ' "$work/$1/run.log" | sed -e 's/^point //' | awk '
    function flush() {
      if (last_sweep == "") return
      text = last_key
      sub(/#/, low == high ? low : low " to " high, text)
      printf "  %-14s %-22s %s\n", last_sweep, from == to ? from : from " to " to, text }
    { sweep = $1; offset = $2; sub(":$", "", offset); outcome = $0; sub(/^[^:]*: /, "", outcome)
      anchor = ""
      if (match(offset, /^w[0-9]+/)) anchor = substr(offset, 1, RLENGTH)
      key = outcome; words = ""
      if (match(outcome, /^words [0-9]+/)) { words = substr(outcome, 7, RLENGTH - 6); sub(/^words [0-9]+/, "words #", key) }
      if (sweep == last_sweep && anchor == last_anchor && key == last_key) { to = offset; high = words; next }
      flush(); last_sweep = sweep; last_anchor = anchor; last_key = key
      from = offset; to = offset; low = words; high = words }
    END { flush() }'
}

# rtl_files DESIGN_JSON: the RTL files that a design file names
rtl_files() {
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$1"
}

# doctor NAME SED_SCRIPT FILE...: a copy of the design's RTL in which each
# FILE is changed by the script, and must differ from the original
doctor() {
  local name=$1 script=$2 copy=$work/doctored/$1 file
  shift 2
  rm -rf "$copy"
  mkdir -p "$copy"
  cp "${design_files[@]}" "$copy/" || { echo "$label FAIL: cannot copy the RTL for $name"; exit 1; }
  for file in "$@"; do
    sed -i -e "$script" "$copy/$file"
    if cmp -s "$copy/$file" "$(dirname "${design_files[0]}")/$file"; then
      echo "$label FAIL: the doctored copy $name leaves $file unchanged"
      exit 1
    fi
  done
  doctored_files=("$copy"/*.sv)
}

status=0

case $mode in

  # ---- Revision RTL and doctored copies -------------------------------------
  # The revision must pass every sweep. Each doctored copy must fail in the
  # sweep named with it:
  #   gate_after    port clocks enabled by the select alone, without the
  #                 cycle after, in both wrappers
  #   abort_clear   ABORT ignored in the clear state
  # and one must give the checker's held-access message in the sweep named:
  #   reset_clears_select  the core reset clears the registered selects of
  #                 the port clock gates, which closes the gates in reset
  test)
    design=$1
    [[ -s $design ]] || { echo "$label FAIL: missing $design"; exit 1; }
    mapfile -t design_files < <(rtl_files "$design")
    (( ${#design_files[@]} > 0 )) || { echo "$label FAIL: $design names no file"; exit 1; }
    run_limit=600
    kit_library=(-v "$kit/verilog/primitives.v" -v "$kit/verilog/sky130_fd_sc_hd.v")

    build revision "${kit_library[@]}" "${design_files[@]}"
    run revision all
    outcomes revision
    if [[ $verdict != pass ]] || (( messages > 0 )); then
      echo "$label FAIL: the bench does not pass on the revision RTL ($design)"
      status=1
    fi

    run_limit=300
    doctor gate_after 's/(!csb\([01]\) || select\([01]\)_q)/(!csb\1)/' evp_sram_256x32.sv evp_sram_512x32.sv
    build gate_after "${kit_library[@]}" "${doctored_files[@]}"
    run gate_after table-abort
    grep -m 3 '^BENCH FAIL' "$work/gate_after/run.log"
    [[ $verdict == fail ]] || { echo "$label FAIL: gate_after gives no failing verdict ($verdict)"; status=1; }

    doctor abort_clear 's/^    if (abort) begin$/    if (abort \&\& state != CLEAR) begin/' evp_control.sv
    build abort_clear "${kit_library[@]}" "${doctored_files[@]}"
    run abort_clear clear-abort
    grep -m 3 '^BENCH FAIL' "$work/abort_clear/run.log"
    [[ $verdict == fail ]] || { echo "$label FAIL: abort_clear gives no failing verdict ($verdict)"; status=1; }

    doctor reset_clears_select "s/select\([01]\)_q <= 1'b1;/select\1_q <= 1'b0;/" evp_sram_256x32.sv evp_sram_512x32.sv
    build reset_clears_select "${kit_library[@]}" "${doctored_files[@]}"
    run reset_clears_select clear-reset
    grep -m 3 'port clock check: .* access held open at' "$work/reset_clears_select/run.log"
    (( held > 0 )) || { echo "$label FAIL: reset_clears_select gives no held-access message"; status=1; }
    ;;

  # ---- Netlists ---------------------------------------------------------------
  # Verilator takes the new output of a user-defined primitive at once, so a
  # flop of the kit's models can pass the value of its neighbour on in the
  # same edge. Cells are therefore modelled from the Liberty file, and only
  # the cells that it leaves out (the clock gates, fill and tap) come from the
  # kit's models, one definition of each (tests/gate_cells.py).
  gates)
    run_limit=900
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

    for netlist in "$@"; do
      [[ -s $netlist ]] || { echo "$label FAIL: missing netlist $netlist"; status=1; continue; }
      name=$(echo "$netlist" | sed -e 's|^build/||' -e 's|[/.]|_|g')
      build "$name" "$cells" "$netlist"
      run "$name" all
      outcomes "$name"
      if [[ $verdict != pass ]] || (( messages > 0 )); then
        echo "$label FAIL: the bench does not pass on $netlist"
        status=1
      fi
    done
    ;;
esac

if (( status == 0 )); then
  echo "$label PASS"
else
  echo "$label FAIL"
fi
exit $status
