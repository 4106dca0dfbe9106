#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh
# Gated macro port clocks on RTL, broken copies and netlists
# -----------------------------------------------------------------------------

set -uo pipefail

usage="usage: bash tests/port_clocks/run.sh test WORK_DIR DESIGN
       bash tests/port_clocks/run.sh gates WORK_DIR NETLIST...
       bash tests/port_clocks/run.sh cells WORK_DIR"
mode=${1:-}
work=${2:-}
case $mode in
  test)  label="PORT CLOCK TEST"; (( $# == 3 )) || { echo "$usage"; exit 1; } ;;
  gates) label="PORT CLOCK GATES"; (( $# >= 3 )) || { echo "$usage"; exit 1; } ;;
  cells) label="GATE CELLS TEST"; (( $# == 2 )) || { echo "$usage"; exit 1; } ;;
  *)     echo "$usage"; exit 1 ;;
esac
shift 2

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# ---- Tools and kit ----------------------------------------------------------

for tool in verilator yosys python3 timeout sed cmp; do
  command -v "$tool" > /dev/null || { echo "$label FAIL: $tool not found"; exit 1; }
done
[[ -n ${PDK_ROOT:-} ]] || { echo "$label FAIL: PDK_ROOT is not set"; exit 1; }
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd
liberty=$kit/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
kit_models=("$kit/verilog/primitives.v" "$kit/verilog/sky130_fd_sc_hd.v")
models=(tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v)
checker=(tests/port_clocks/port_clock_check.sv tests/port_clocks/port_clock_bind.sv)
bench_file=tb/evp_tb.sv
for file in "${kit_models[@]}" "$liberty" "${models[@]}" "${checker[@]}" "$bench_file" tests/gate_cells.py; do
  [[ -s $file ]] || { echo "$label FAIL: missing $file"; exit 1; }
done

mkdir -p "$work" || { echo "$label FAIL: cannot make $work"; exit 1; }

# ---- Messages ---------------------------------------------------------------
# A gate enable held high gives a clock edge with no select in the two cycles
# before it, and one without the registered select gives no edge in the
# cycle after a select.
MACROS=12
wrapper_message='port [01] clock +(rose|did not rise) at [0-9]+, selected [01]{2} in the last two cycles'
bound_message='port clock check: .* port [01] clock rose [0-9]+ time\(s\) at [0-9]+, selected [01]{2} in the last'
bound_message+=' two cycles'
held_message='port clock check: .* port [01] access held open at [0-9]+, core reset [01], selected [01]{2} in the'
held_message+=' last two cycles'
declare -A wrapper_expected=(
  [enable_high]='port [01] clock +rose at [0-9]+, selected 00 in the last two cycles'
  [no_hold]='port [01] clock +did not rise at [0-9]+, selected 10 in the last two cycles'
)
declare -A bound_expected=(
  [enable_high]='port clock check: .* port [01] clock rose 1 time\(s\) at [0-9]+, selected 00 in the last two cycles'
  [no_hold]='port clock check: .* port [01] clock rose 0 time\(s\) at [0-9]+, selected 10 in the last two cycles'
)

# ---- Cell models ------------------------------------------------------------

# cells FILE [NETLIST...]
cells() {
  local out=$1
  shift
  python3 tests/gate_cells.py --liberty "$liberty" --kit "${kit_models[@]}" --out "$out" \
    ${1:+--netlist "$@"} > "$out.log" 2>&1
}

# ---- Build and run ----------------------------------------------------------
# The bench's main process becomes one C++ function of about 150,000 lines,
# which took over ten minutes to compile at the default optimization. It is
# compiled without optimization, in two to three minutes, which leaves runs
# of a few seconds. The builds run side by side within THREADS.
THREADS=4
bench_test=format
declare -A sources

# build NAME JOBS: builds the bench on sources[NAME]
build() {
  local name=$1 jobs=$2 start=$SECONDS
  rm -rf "${work:?}/$name"
  mkdir -p "$work/$name"
  timeout 1500 verilator --binary --timing -Wno-fatal -Werror-MODDUP -j "$jobs" --x-initial unique --x-assign unique \
    --top-module evp_tb -DFUNCTIONAL -DUNIT_DELAY= -MAKEFLAGS OPT_FAST=-O0 ${sources[$name]} "${models[@]}" \
    "${checker[@]}" "$bench_file" --Mdir "$work/$name/obj" -o bench > "$work/$name/build.log" 2>&1 || return 1
  echo $((SECONDS - start)) > "$work/$name/build_seconds"
}

# build_all NAME...: at most THREADS builds at a time, threads shared out
build_all() {
  local count=$# jobs pids=() names=() index
  jobs=$(( count >= THREADS ? 1 : THREADS / count ))
  while (( $# > 0 )); do
    build "$1" "$jobs" &
    pids+=($!)
    names+=("$1")
    shift
    if (( ${#pids[@]} == THREADS || $# == 0 )); then
      for index in "${!pids[@]}"; do
        if ! wait "${pids[$index]}"; then
          echo "$label FAIL: ${names[$index]} does not build, log in $work/${names[$index]}/build.log"
          exit 1
        fi
      done
      pids=()
      names=()
    fi
  done
}

# run NAME PLUSARGS...: sets bench to pass, fail or none, the counts of
# wrapper and bound checker messages, of the checker's held-access
# messages, of other errors, and of macros whose ports were both checked and
# selected.
run() {
  local name=$1 log=$work/$1/run.log start=$SECONDS
  shift
  timeout 60 "$work/$name/obj/bench" +verilator+quiet +verilator+error+limit+1000 +test=$bench_test "$@" \
    > "$log" 2>&1
  case $(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1) in
    "BENCH PASS") bench=pass ;;
    "BENCH FAIL"*) bench=fail ;;
    *) bench=none ;;
  esac
  wrapper=$(grep -E "$wrapper_message" "$log" | grep -vc 'port clock check:')
  bound=$(grep -cE "$bound_message" "$log")
  held=$(grep -cE "$held_message" "$log")
  others=$(grep -E '%Error|BENCH FAIL' "$log" | grep -vE "$wrapper_message|$bound_message|$held_message" \
    | grep -vc 'Verilog \$stop')
  covered=$(grep -cE 'port clock check: .* checked [1-9][0-9]* and [1-9][0-9]* cycles, selected [1-9][0-9]* and [1-9]' \
    "$log")
  printf "%-30s bench %-4s  wrapper %4d  bound %4d  held %4d  other errors %3d  macros covered %2d  build %3s s" \
    "$name" "$bench" "$wrapper" "$bound" "$held" "$others" "$covered" "$(cat "$work/$name/build_seconds")"
  printf "  run %2d s\n" $((SECONDS - start))
}

# expect NAME [BROKEN]: a clean pass with every macro covered, or for a
# broken copy the message of each check that its edit must give
expect() {
  local name=$1 broken=${2:-} log=$work/$1/run.log message
  if [[ -z $broken ]]; then
    if [[ $bench != pass ]] || (( wrapper + bound + held + others > 0 )); then
      echo "$label FAIL: $name does not pass cleanly, log in $log"
      status=1
    fi
    if (( covered != MACROS )); then
      echo "$label FAIL: $name checked both ports of $covered macros with a select, not $MACROS"
      status=1
    fi
    return
  fi
  for message in "${wrapper_expected[$broken]}" "${bound_expected[$broken]}"; do
    if grep -qE "$message" "$log"; then
      grep -m 1 -E "$message" "$log" | sed -e 's|^.*Assertion failed in [^ ]*: ||' -e "s|^|    $name: |"
    else
      echo "$label FAIL: $name does not give the message /$message/, log in $log"
      status=1
    fi
  done
}

# rtl_files DESIGN_JSON: the RTL files that a design file names
rtl_files() {
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$1"
}

# doctor NAME SED_SCRIPT NEW_ENABLE: a copy of the RTL in WORK/NAME/rtl with
# the script applied to both wrappers, refused unless both gates of each
# wrapper then take the new enable and none the old one.
doctor() {
  local name=$1 script=$2 new=$3 copy=$work/$1/rtl file wrapper
  rm -rf "${work:?}/$name"
  mkdir -p "$copy"
  doctored=()
  for file in "${design_files[@]}"; do
    cp "$file" "$copy/" || { echo "$label FAIL: cannot copy $file"; exit 1; }
    doctored+=("$copy/$(basename "$file")")
  done
  for wrapper in evp_sram_256x32.sv evp_sram_512x32.sv; do
    [[ -s $copy/$wrapper ]] || { echo "$label FAIL: $name has no $wrapper"; exit 1; }
    sed -i -e "$script" "$copy/$wrapper"
    if cmp -s "$copy/$wrapper" "$(dirname "${design_files[0]}")/$wrapper" \
       || [[ $(grep -cE "\.enable +\($new\)" "$copy/$wrapper") != 2 ]] \
       || grep -qE '\.enable +\(.*select[01]_q' "$copy/$wrapper"; then
      echo "$label FAIL: the edit of $name did not give the enable $new at both gates of $wrapper"
      exit 1
    fi
  done
}

status=0

case $mode in

  # ---- Revision RTL and broken copies ---------------------------------------
  # Every copy holds both the wrapper's own check and the checker bound to
  # the macros, and each is judged by its own message.
  test)
    design=$1
    [[ -s $design ]] || { echo "$label FAIL: missing $design"; exit 1; }
    mapfile -t design_files < <(rtl_files "$design")
    (( ${#design_files[@]} > 0 )) || { echo "$label FAIL: no RTL files in $design"; exit 1; }
    for file in "${design_files[@]}"; do
      [[ -s $file ]] || { echo "$label FAIL: missing $file"; exit 1; }
    done
    grep -qF 'select0_q' "$(dirname "${design_files[0]}")/evp_sram_256x32.sv" \
      || { echo "$label FAIL: $design has no gated port clocks"; exit 1; }

    mkdir -p "$work/cells"
    if ! cells "$work/cells/gate_cells.v"; then
      echo "$label FAIL: no cell models, see $work/cells/gate_cells.v.log"
      exit 1
    fi

    doctor enable_high "s/\(\.enable *(\)!csb\([01]\) *|| *select[01]_q)/\11'b1)/" "1'b1"
    sources[enable_high/sim]="$work/cells/gate_cells.v ${doctored[*]}"
    doctor no_hold "s/\(\.enable *(\)!csb\([01]\) *|| *select[01]_q)/\1!csb\2)/" "!csb[01]"
    sources[no_hold/sim]="$work/cells/gate_cells.v ${doctored[*]}"
    sources[revision/sim]="$work/cells/gate_cells.v ${design_files[*]}"
    for copy in enable_high no_hold; do
      echo "== $copy: the gates of evp_sram_256x32.sv"
      grep -F '.enable' "$work/$copy/rtl/evp_sram_256x32.sv"
    done

    build_all revision/sim enable_high/sim no_hold/sim
    for copy in revision enable_high no_hold; do
      run "$copy/sim"
      expect "$copy/sim" "${copy#revision}"
    done
    ;;

  # ---- Netlists -------------------------------------------------------------
  gates)
    for netlist in "$@"; do
      [[ -s $netlist ]] || { echo "$label FAIL: missing netlist $netlist"; exit 1; }
    done
    mkdir -p "$work/cells"
    if ! cells "$work/cells/gate_cells.v" "$@"; then
      echo "$label FAIL: no cell models, see $work/cells/gate_cells.v.log"
      exit 1
    fi
    names=()
    for netlist in "$@"; do
      name=$(echo "$netlist" | sed -e 's|^build/||' -e 's|[/.]|_|g')
      sources[$name]="$work/cells/gate_cells.v $netlist"
      names+=("$name")
    done
    build_all "${names[@]}"
    for name in "${names[@]}"; do
      run "$name" +verilator+rand+reset+2 +verilator+seed+1
      expect "$name"
    done
    ;;

  # ---- Cell model generator -------------------------------------------------
  # The kit's models, then the same with a second definition of the clock
  # gate added, without the primitives that the clock gate needs, and with a
  # netlist that uses a cell of no model.
  cells)
    rm -rf "${work:?}/good" "$work/twice" "$work/missing" "$work/unknown"
    mkdir -p "$work/good" "$work/twice" "$work/missing" "$work/unknown"
    printf '%s\n' 'module sky130_fd_sc_hd__sdlclkp_4 (GCLK, SCE, GATE, CLK);' '  output GCLK;' \
      '  input SCE, GATE, CLK;' '  assign GCLK = CLK;' 'endmodule' > "$work/twice/sdlclkp_4.v"
    printf '%s\n' 'module evp (input A, output Y);' '  sky130_fd_sc_hd__inv_1 u_inv (.A(A), .Y(Y));' \
      '  sky130_fd_sc_hd__nosuch_1 u_unknown (.A(A));' 'endmodule' > "$work/unknown/evp.v"
    for case_name in good twice missing unknown; do
      netlists=()
      case $case_name in
        good)    models_used=("${kit_models[@]}") ;;
        twice)   models_used=("${kit_models[@]}" "$work/twice/sdlclkp_4.v") ;;
        missing) models_used=("$kit/verilog/sky130_fd_sc_hd.v") ;;
        unknown) models_used=("${kit_models[@]}"); netlists=(--netlist "$work/unknown/evp.v") ;;
      esac
      python3 tests/gate_cells.py --liberty "$liberty" --kit "${models_used[@]}" "${netlists[@]}" \
        --out "$work/$case_name/gate_cells.v" > "$work/$case_name/gate_cells.log" 2>&1
      result=$?
      printf "%-8s exit %d  %s\n" "$case_name" "$result" "$(tail -n 1 "$work/$case_name/gate_cells.log" | cut -c 1-150)"
      case $case_name in
        good)
          (( result == 0 )) && [[ -s $work/good/gate_cells.v ]] \
            || { echo "$label FAIL: no cell models from the kit"; status=1; } ;;
        twice)
          (( result != 0 )) && grep -q 'more than once: sky130_fd_sc_hd__sdlclkp_4$' "$work/twice/gate_cells.log" \
            && [[ ! -e $work/twice/gate_cells.v ]] \
            || { echo "$label FAIL: a second definition of sky130_fd_sc_hd__sdlclkp_4 is not refused"; status=1; } ;;
        missing)
          (( result != 0 )) && grep -qF 'missing: sky130_fd_sc_hd__udp_dlatch$P' "$work/missing/gate_cells.log" \
            && [[ ! -e $work/missing/gate_cells.v ]] \
            || { echo "$label FAIL: a missing primitive is not refused"; status=1; } ;;
        unknown)
          (( result != 0 )) && grep -q 'missing: sky130_fd_sc_hd__nosuch_1$' "$work/unknown/gate_cells.log" \
            && [[ ! -e $work/unknown/gate_cells.v ]] \
            || { echo "$label FAIL: a netlist cell of no model is not refused"; status=1; } ;;
      esac
    done
    ;;
esac

if (( status == 0 )); then
  echo "$label PASS"
else
  echo "$label FAIL"
fi
exit $status
