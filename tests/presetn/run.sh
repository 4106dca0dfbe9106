#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh
# presetn bench on RTL and netlists
# -----------------------------------------------------------------------------

set -uo pipefail

usage="usage: bash tests/presetn/run.sh test WORK_DIR MENDED_DESIGN... -- RELEASED_DESIGN FIX_ONLY_DESIGN REQUEST_ONLY_DESIGN
       bash tests/presetn/run.sh gates WORK_DIR NETLIST..."
mode=${1:-}
work=${2:-}
case $mode in
  test)  label="PRESETN TEST"; (( $# >= 7 )) || { echo "$usage"; exit 1; } ;;
  gates) label="PRESETN GATES"; (( $# >= 3 )) || { echo "$usage"; exit 1; } ;;
  *)     echo "$usage"; exit 1 ;;
esac
shift 2

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# ---- Tools and kit ----------------------------------------------------------

tools=(verilator python3 timeout)
[[ $mode == gates ]] && tools+=(yosys)
for tool in "${tools[@]}"; do
  command -v "$tool" > /dev/null || { echo "$label FAIL: $tool not found"; exit 1; }
done
[[ -n ${PDK_ROOT:-} ]] || { echo "$label FAIL: PDK_ROOT is not set"; exit 1; }
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd
bench=tests/presetn/presetn_tb.sv
models=(tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v)
for file in "$kit/verilog/primitives.v" "$kit/verilog/sky130_fd_sc_hd.v" "$kit/lib/sky130_fd_sc_hd__tt_025C_1v80.lib" \
            "$bench" "${models[@]}" tests/gate_cells.py; do
  [[ -s $file ]] || { echo "$label FAIL: missing $file"; exit 1; }
done

mkdir -p "$work" || { echo "$label FAIL: cannot make $work"; exit 1; }

# ---- Build and run ----------------------------------------------------------

# build NAME SOURCES...: the sources name the cell models, as the kit's
# library for RTL or one model of each cell for a netlist. Sets built, and a
# module defined twice fails the build.
build() {
  local name=$1
  shift
  rm -rf "${work:?}/$name"
  mkdir -p "$work/$name"
  built=1
  if ! timeout 1200 verilator --binary --timing -Wno-fatal -Werror-MODDUP -j 4 --x-initial unique --x-assign unique \
         --top-module presetn_tb -DFUNCTIONAL -DUNIT_DELAY= "$@" "${models[@]}" "$bench" \
         --Mdir "$work/$name/obj" -o bench > "$work/$name/build.log" 2>&1; then
    built=0
  fi
}

# run NAME ROLE: sets verdict to pass, fail or none, failing to the failing
# points, stopped, both, first, table and request to those of each case, spans
# to the failed span checks, and messages to the design's own error messages.
# Every run starts from random register and memory contents, and a design
# error does not stop it.
run() {
  local name=$1 role=$2 log=$work/$1/run.log start=$SECONDS
  if (( ! built )); then
    verdict=none failing=0 stopped=0 both=0 first=0 table=0 request=0 spans=0 messages=0
    printf "%-32s %-12s none  does not build, log in %s\n" "$name" "$role" "$work/$name/build.log"
    return
  fi
  timeout "$run_limit" "$work/$name/obj/bench" +verilator+quiet +verilator+rand+reset+2 +verilator+seed+1 \
    +verilator+error+limit+1000000 > "$log" 2>&1
  case $(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1) in
    "BENCH PASS") verdict=pass ;;
    "BENCH FAIL watchdog"*) verdict=none ;;
    "BENCH FAIL"*) verdict=fail ;;
    *) verdict=none ;;
  esac
  local points
  points=$(grep -c '^point ' "$log")
  failing=$(grep -c '^point .* FAIL' "$log")
  stopped=$(grep -c '^point clock-stopped .* FAIL' "$log")
  both=$(grep -c '^point both-resets .* FAIL' "$log")
  first=$(grep -c '^point core-first .* FAIL' "$log")
  table=$(grep -c '^point table-stopped .* FAIL' "$log")
  request=$(grep -c '^point request-stopped .* FAIL' "$log")
  spans=$(grep -c '^span .* FAIL' "$log")
  messages=$(grep -c '%Error' "$log")
  printf "%-32s %-12s %-4s  %4d of %5d points failing (clock-stopped %d, both-resets %d, core-first %d, table-stopped %d, request-stopped %d), %d design errors, %3d s, log in %s\n" \
    "$name" "$role" "$verdict" "$failing" "$points" "$stopped" "$both" "$first" "$table" "$request" "$messages" \
    $((SECONDS - start)) "$log"
}

# rtl_files DESIGN_JSON: the RTL files that a design file names
rtl_files() {
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$1"
}

# build_name PATH: build/presetn/design.json gives presetn_design
build_name() {
  echo "$1" | sed -e 's|^build/||' -e 's|\.json$||' -e 's|[/.]|_|g'
}

status=0

case $mode in

  # ---- Mended, released, fix-only and request-only RTL -----------------------
  # Every mended design must pass. The released RTL must fail in the
  # clock-stopped, both-resets, table-stopped and request-stopped cases, with
  # the bench's own verdict and not a build error or the watchdog. core-first
  # need not fail on it. The RTL with the synchronizer fill alone must fail in
  # table-stopped and request-stopped and in no other case, and the RTL that
  # also holds the take-up must fail in request-stopped alone.
  test)
    mended=()
    while (( $# > 0 )) && [[ $1 != -- ]]; do
      mended+=("$1")
      shift
    done
    (( $# == 4 && ${#mended[@]} > 0 )) || { echo "$usage"; exit 1; }
    released=$2
    fix_only=$3
    request_only=$4
    for design in "${mended[@]}" "$released" "$fix_only" "$request_only"; do
      [[ -s $design ]] || { echo "$label FAIL: missing $design"; exit 1; }
      mapfile -t design_files < <(rtl_files "$design")
      (( ${#design_files[@]} > 0 )) || { echo "$label FAIL: $design names no file"; exit 1; }
    done
    run_limit=120
    kit_library=(-v "$kit/verilog/primitives.v" -v "$kit/verilog/sky130_fd_sc_hd.v")

    for design in "${mended[@]}"; do
      name=$(build_name "$design")
      mapfile -t design_files < <(rtl_files "$design")
      build "$name" "${kit_library[@]}" "${design_files[@]}"
      run "$name" mended
      if [[ $verdict != pass ]] || (( messages > 0 )); then
        echo "$label FAIL: the bench does not pass on $design"
        status=1
      fi
    done

    name=$(build_name "$released")
    mapfile -t design_files < <(rtl_files "$released")
    build "$name" "${kit_library[@]}" "${design_files[@]}"
    run "$name" released
    grep -m 2 '^point .* FAIL' "$work/$name/run.log"
    if [[ $verdict != fail ]] || (( stopped == 0 || both == 0 || table == 0 || request == 0 )); then
      echo "$label FAIL: the bench does not fail in all four cases on the released RTL ($released)"
      status=1
    fi

    name=$(build_name "$fix_only")
    mapfile -t design_files < <(rtl_files "$fix_only")
    build "$name" "${kit_library[@]}" "${design_files[@]}"
    run "$name" fix-only
    grep -m 2 '^point table-stopped .* FAIL' "$work/$name/run.log"
    if [[ $verdict != fail ]] || (( table == 0 || request == 0 || failing != table + request || spans > 0 )); then
      echo "$label FAIL: the bench does not fail in table-stopped and request-stopped alone on the fix-only RTL ($fix_only)"
      status=1
    fi

    name=$(build_name "$request_only")
    mapfile -t design_files < <(rtl_files "$request_only")
    build "$name" "${kit_library[@]}" "${design_files[@]}"
    run "$name" request-only
    grep -m 2 '^point request-stopped .* FAIL' "$work/$name/run.log"
    if [[ $verdict != fail ]] || (( request == 0 || failing != request || spans > 0 )); then
      echo "$label FAIL: the bench does not fail in request-stopped alone on the request-only RTL ($request_only)"
      status=1
    fi
    ;;

  # ---- Netlists ---------------------------------------------------------------
  # Verilator takes the new output of a user-defined primitive at once, so a
  # flop of the kit's models can pass the value of its neighbour on in the
  # same edge. Cells are therefore modelled from the Liberty file, and only
  # the cells that it leaves out come from the kit's models, one definition
  # of each (tests/gate_cells.py).
  gates)
    run_limit=900
    present=()
    for netlist in "$@"; do
      if [[ -s $netlist ]]; then
        present+=("$netlist")
      else
        echo "$label FAIL: missing netlist $netlist"
        status=1
      fi
    done
    (( ${#present[@]} > 0 )) || { echo "$label FAIL"; exit 1; }

    cells=$work/cells/gate_cells.v
    mkdir -p "$work/cells"
    if ! python3 tests/gate_cells.py --liberty "$kit/lib/sky130_fd_sc_hd__tt_025C_1v80.lib" \
           --kit "$kit/verilog/primitives.v" "$kit/verilog/sky130_fd_sc_hd.v" --out "$cells" \
           --netlist "${present[@]}" > "$work/cells/gate_cells.log" 2>&1; then
      echo "$label FAIL: no cell models, log in $work/cells/gate_cells.log"
      exit 1
    fi

    for netlist in "${present[@]}"; do
      name=$(build_name "$netlist")
      build "$name" "$cells" "$netlist"
      run "$name" netlist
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
