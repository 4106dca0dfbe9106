#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh
# Property checks of the surviving bit-20 mutant of u_common_mode
# -----------------------------------------------------------------------------
#
# usage: bash tests/formal/run.sh WORK_DIR
#
# Runs, in WORK_DIR, every check below and compares each verdict with the one
# it must give. Exit 0 only if all agree; any check that cannot run, ends
# without a verdict or runs out of time is a failure.
#
#   back_*        cm_back.ys: the registers whose next-state function differs
#                 from the original's, all else shared (back_original, the
#                 original against itself: none; back_survivor, the bit-20
#                 survivor: total_carry_q[21]; back_bad, the bit-0 mutant:
#                 total_carry_q[1])
#   pipe          pipe_contract.sv, prove: the design gives u_common_mode the
#                 input contract (PASS)
#   pipe_bad      a bounded search from reset on a copy of evp_pixel_in whose
#                 position steps by two (FAIL: the contract is not met)
#   cm_original   cm_pair.sv, the original against itself, prove (PASS)
#   cm_survivor   cm_pair.sv, the bit-20 survivor, prove (PASS)
#   cm_bad        cm_pair.sv, the bit-0 mutant, which changes row means, as a
#                 bounded search from reset (FAIL: a counterexample)
#   cm_guard      the bit-20 survivor without the invariants, prove: the
#                 induction does not close (UNKNOWN, never a pass)
#
# Environment: FORMAL_SECONDS (time limit of each check, 900), FORMAL_SURVIVOR
# (the mutant checked as the survivor, cm_total_carry_bit20; another name
# shows that the target fails).

set -uo pipefail

usage="usage: bash tests/formal/run.sh WORK_DIR"
work=${1:?$usage}
seconds=${FORMAL_SECONDS:-900}
survivor=${FORMAL_SURVIVOR:-cm_total_carry_bit20}

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/formal

mkdir -p "$work" || { echo "MUTANT FORMAL FAIL: cannot make $work"; exit 1; }
work=$(realpath "$work")
rm -rf "${work:?}"/*
summary=$work/summary.txt
status=0

fail() {
  echo "MUTANT FORMAL FAIL: $*" | tee -a "$summary"
  status=1
}

for tool in sby yosys yosys-smtbmc yices-smt2 yosys-abc python3; do
  command -v "$tool" > /dev/null || { fail "$tool not found"; exit 1; }
done

# ---- Sources ------------------------------------------------------------------

src=$work/src
mkdir -p "$src"
for file in evp_clock_gate.sv evp_common_mode.sv evp_pixel_in.sv evp_tables.sv \
            evp_reset_sync.sv evp_sram_256x32.sv; do
  cp "$root/rtl/$file" "$src/" || { fail "missing rtl/$file"; exit 1; }
done
for file in clock_gate_model.sv clock_gate_comb.sv step_regs.v cm_pair.sv pipe_contract.sv cm_back.ys; do
  cp "$here/$file" "$src/" || { fail "missing tests/formal/$file"; exit 1; }
done

# The mutated unit, renamed so that it can stand beside the original.
declare -A mutant_file
for name in original "$survivor" cm_total_carry_bit0; do
  [[ -n ${mutant_file[$name]:-} ]] && continue
  patch_dir=$work/patch/$name
  if ! bash "$root/tools/mutant_proof.sh" --patch "$name" "$patch_dir" > "$work/patch_$name.log" 2>&1; then
    fail "$name cannot be patched (log in $work/patch_$name.log)"
    exit 1
  fi
  mkdir -p "$src/$name"
  sed 's/^module evp_common_mode #(/module evp_common_mode_mutant #(/' \
    "$patch_dir/evp_common_mode.sv" > "$src/$name/evp_common_mode_mutant.sv"
  if ! grep -q '^module evp_common_mode_mutant #(' "$src/$name/evp_common_mode_mutant.sv"; then
    fail "$name: the module was not renamed"
    exit 1
  fi
  mutant_file[$name]=$name/evp_common_mode_mutant.sv
done

# A copy of the pixel input whose position steps by two, for pipe_bad.
mkdir -p "$src/bad_pixel_in"
sed 's/next_position <= position + 1'"'"'b1;/next_position <= position + 2'"'"'d2;/' \
  "$src/evp_pixel_in.sv" > "$src/bad_pixel_in/evp_pixel_in.sv"
if cmp -s "$src/evp_pixel_in.sv" "$src/bad_pixel_in/evp_pixel_in.sv"; then
  fail "the position step of evp_pixel_in was not found for pipe_bad"
  exit 1
fi

printf "%-12s %-18s %-18s %8s  %s\n" check wanted got seconds detail | tee "$summary"

# report NAME WANTED GOT SECONDS DETAIL
report() {
  printf "%-12s %-18s %-18s %8s  %s\n" "$1" "$2" "$3" "$4" "$5" | tee -a "$summary"
  [[ $2 == "$3" ]] || fail "$1 gave $3, wanted $2"
}

# ---- Back-end congruence --------------------------------------------------------

# back NAME EXPECTED: the registers whose next-state function differs.
back() {
  local label=$1 name=$2 expected=$3 dir=$work/back_$1 start got detail
  mkdir -p "$dir"
  sed "s#@MUTANT@#$src/${mutant_file[$name]}#; s#@SRC@#$src#g" "$src/cm_back.ys" > "$dir/cm_back.ys"
  start=$(date +%s)
  if timeout "$seconds" yosys -q -l "$dir/yosys.log" "$dir/cm_back.ys" > /dev/null 2>&1 \
     && grep -q "Found a total of [0-9]* unproven\|Equivalence successfully proven" "$dir/yosys.log"; then
    # Lines: Unproven $equiv CELL: \NAME_gold [BIT] \NAME_gate [BIT]
    got=$(python3 - "$dir/yosys.log" <<'EOF_PY'
import re
import sys

lines = open(sys.argv[1]).read().splitlines()
names = []
total = None
for line in lines:
    if "Unproven $equiv" in line:
        match = re.search(r"\\(\S+)_gold( \[\d+\])? \\(\S+)_gate( \[\d+\])?\s*$", line)
        if not match or match.group(1) != match.group(3) or match.group(2) != match.group(4):
            print("unparsed")
            sys.exit(0)
        names.append(match.group(1) + (match.group(2) or "").strip())
    match = re.match(r"Found a total of (\d+) unproven", line.strip())
    if match:
        total = int(match.group(1))
if total is None:
    total = 0 if any("Equivalence successfully proven" in line for line in lines) else -1
if total != len(names):
    print("unparsed")
else:
    print(",".join(sorted(names)) or "none")
EOF_PY
)
    if [[ $got == unparsed ]]; then
      detail="unparsed status lines, log in $dir/yosys.log"
    else
      detail="differ: $got"
    fi
  else
    got=error
    detail="no status, log in $dir/yosys.log"
  fi
  report "back_$label" "$expected" "$got" "$(( $(date +%s) - start ))" "$detail"
}

back original original none
back survivor "$survivor" "total_carry_q[21]"
back bad cm_total_carry_bit0 "total_carry_q[1]"

# ---- Property checks ----------------------------------------------------------

# sby_job NAME WANTED MODE DEPTH ENGINE TOP PARAMS FILES...
sby_job() {
  local name=$1 wanted=$2 mode=$3 depth=$4 engine=$5 top=$6 params=$7
  shift 7
  local dir=$work/$name start got line
  mkdir -p "$dir"
  {
    echo "[options]"
    echo "mode $mode"
    echo "depth $depth"
    echo "multiclock on"
    echo ""
    echo "[engines]"
    echo "$engine"
    echo ""
    echo "[script]"
    echo "read_verilog -formal step_regs.v"
    echo "read_slang $params --top $top $(for f in "$@"; do basename "$f"; done | tr '\n' ' ')"
    echo "prep -top $top"
    echo "memory_map"
    echo ""
    echo "[files]"
    echo "$src/step_regs.v"
    for f in "$@"; do echo "$src/$f"; done
  } > "$dir/$name.sby"
  start=$(date +%s)
  (cd "$dir" && timeout "$seconds" sby -f "$name.sby" > "$name.log" 2>&1)
  line=$(grep -o "DONE ([A-Z]*, rc=[0-9]*)" "$dir/$name.log" | tail -n 1)
  got=$(echo "$line" | sed -n 's/DONE (\([A-Z]*\), rc=.*/\1/p')
  [[ -n $got ]] || { got=ERROR; line="no verdict (time-out or crash), log in $dir/$name.log"; }
  local failed
  failed=$(grep -o "failed assertion [^ ]* at [^ ]*" "$dir/$name.log" | head -n 1 | sed 's/.* at //')
  report "$name" "$wanted" "$got" "$(( $(date +%s) - start ))" "$line${failed:+, first failed assertion at $failed}"
}

gate=clock_gate_model.sv
pipe_files=(clock_gate_model.sv evp_clock_gate.sv evp_reset_sync.sv evp_pixel_in.sv evp_sram_256x32.sv evp_tables.sv pipe_contract.sv)
sby_job pipe PASS prove 6 "smtbmc yices" pipe_contract "" "${pipe_files[@]}"
sby_job pipe_bad FAIL bmc 24 "smtbmc yices" pipe_contract "-G HELPERS=0" \
  clock_gate_model.sv evp_clock_gate.sv evp_reset_sync.sv bad_pixel_in/evp_pixel_in.sv evp_sram_256x32.sv evp_tables.sv pipe_contract.sv

cm_files() { echo "$gate evp_clock_gate.sv evp_common_mode.sv ${mutant_file[$1]} cm_pair.sv"; }
# shellcheck disable=SC2046
sby_job cm_original PASS prove 8 "smtbmc yices" cm_pair "-G HELPERS=1 -G CONGRUENCE=1" $(cm_files original)
# shellcheck disable=SC2046
sby_job cm_survivor PASS prove 8 "smtbmc yices" cm_pair "-G HELPERS=2 -G CONGRUENCE=1" $(cm_files "$survivor")
# shellcheck disable=SC2046
sby_job cm_bad FAIL bmc 48 "abc bmc3" cm_pair "-G HELPERS=0 -G CONGRUENCE=1" $(cm_files cm_total_carry_bit0)
# shellcheck disable=SC2046
sby_job cm_guard UNKNOWN prove 8 "smtbmc yices" cm_pair "-G HELPERS=0 -G CONGRUENCE=1" $(cm_files "$survivor")

if [[ $status -eq 0 ]]; then
  echo "MUTANT FORMAL PASS" | tee -a "$summary"
else
  echo "MUTANT FORMAL FAIL" | tee -a "$summary"
fi
exit $status
