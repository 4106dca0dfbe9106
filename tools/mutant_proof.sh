#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# mutant_proof.sh
# Patch and equivalence check of a u_common_mode mutant
# -----------------------------------------------------------------------------
#
# usage: bash tools/mutant_proof.sh NAME WORK_DIR
#        bash tools/mutant_proof.sh --patch NAME RTL_DIR
#
# NAME names tests/mutants/NAME.txt, or is "original" for the unmutated unit.
# The mutated copy is written only into WORK_DIR (or RTL_DIR with --patch,
# which writes the unit and its clock gate and stops there). Unit:
# evp_common_mode at LANES = 8, INPUT_LEAD = 4, as in rtl/evp.sv.
#
# Checks, eqcheck mode replace, reset rst_n = 0 for two clk ticks, then every
# input free, unbounded:
#   control   original netlist against original RTL
#   fidelity  mutant netlist against mutant RTL
#   forward   mutant netlist against original RTL
#   reverse   original netlist against mutant RTL, after an equal forward
# The RTL side is the word-level reference of gatesyn ref, the netlist side
# its synthesis. Mode replace is one way, so forward and reverse give both.
#
# Exit status:
#   0  EQUAL      all four checks equal
#   1  DIFFERENT  control and fidelity equal, forward or reverse refuted
#   2  UNDECIDED  anything else, never a pass (with --patch: no patch)
#
# Environment: MUTANT_SECONDS (wall budget of each check, 480), MUTANT_STEPS
# (step budget of forward and reverse, for the starved run), MUTANT_THREADS (4).

set -uo pipefail

# ---- Patch ------------------------------------------------------------------

# patch_unit SOURCE TARGET DESCRIPTION: writes SOURCE with the edits of the
# description (format in tests/mutants/README.rst) to TARGET, or SOURCE as it
# is for an empty description. Any line not as stated fails the patch.
patch_unit() {
  python3 - "$1" "$2" "$3" <<'EOF'
import re
import sys

source, target, desc = sys.argv[1:]
lines = open(source).read().split("\n")
if not desc:
    open(target, "w").write("\n".join(lines))
    sys.exit(0)

edits = {}
pending = None
checked = 0
for number, raw in enumerate(open(desc).read().split("\n"), 1):
    if not raw.strip() or raw.startswith("#"):
        continue
    match = re.match(r"^(check|delete|replace) (\d+): (.*)$", raw) or re.match(r"^(with|role|file): ?(.*)$", raw)
    if not match:
        sys.exit(f"{desc}:{number}: cannot read: {raw}")
    word = match.group(1)
    if word in ("role", "file"):
        if word == "file" and match.group(2) != "rtl/evp_common_mode.sv":
            sys.exit(f"{desc}:{number}: only rtl/evp_common_mode.sv can be mutated here")
        continue
    if word == "with":
        if pending is None:
            sys.exit(f"{desc}:{number}: 'with' without 'replace'")
        edits[pending] = match.group(2)
        pending = None
        continue
    if pending is not None:
        sys.exit(f"{desc}:{number}: 'replace' without 'with'")
    at, text = int(match.group(2)), match.group(3)
    if at < 1 or at > len(lines) or lines[at - 1] != text:
        found = lines[at - 1] if 1 <= at <= len(lines) else "<past the end>"
        sys.exit(f"{desc}:{number}: line {at} of {source} reads {found!r}, not {text!r}")
    if word == "check":
        checked += 1
    elif at in edits or at == pending:
        sys.exit(f"{desc}:{number}: line {at} is edited twice")
    elif word == "delete":
        edits[at] = None
    else:
        pending = at
if pending is not None:
    sys.exit(f"{desc}: 'replace' without 'with'")
if not edits:
    sys.exit(f"{desc}: no edit")
out = [text if index + 1 not in edits else edits[index + 1]
       for index, text in enumerate(lines) if not (index + 1 in edits and edits[index + 1] is None)]
open(target, "w").write("\n".join(out))
for at in sorted(edits):
    print(f"patch: line {at} " + ("deleted" if edits[at] is None else "replaced"))
print(f"patch: {checked} context lines as stated")
EOF
}

unit=rtl/evp_common_mode.sv
gate=rtl/evp_clock_gate.sv
top=evp_common_mode
root=$(cd "$(dirname "$0")/.." && pwd)

# ---- Patch only -------------------------------------------------------------

usage="usage: bash tools/mutant_proof.sh [--patch] MUTANT_NAME DIR"
if [[ ${1:-} == --patch ]]; then
  name=${2:?$usage}
  out=${3:?$usage}
  mkdir -p "$out" || { echo "MUTANT PATCH $name: cannot make $out"; exit 2; }
  out=$(realpath "$out")
  cd "$root"
  desc=""
  [[ $name == original ]] || desc=tests/mutants/$name.txt
  [[ -z $desc || -s $desc ]] || { echo "MUTANT PATCH $name: no description $desc"; exit 2; }
  rm -f "$out/$(basename "$unit")" "$out/$(basename "$gate")"
  cp "$gate" "$out/" || { echo "MUTANT PATCH $name: missing $gate"; exit 2; }
  patch_unit "$unit" "$out/$(basename "$unit")" "$desc" || { echo "MUTANT PATCH $name: patch does not apply"; exit 2; }
  if [[ -n $desc ]] && cmp -s "$unit" "$out/$(basename "$unit")"; then
    echo "MUTANT PATCH $name: the patch changed nothing"
    exit 2
  fi
  echo "MUTANT PATCH $name: unit written to $out"
  exit 0
fi

name=${1:?$usage}
work=${2:?$usage}
budget=${MUTANT_SECONDS:-480}
steps=${MUTANT_STEPS:-}
threads=${MUTANT_THREADS:-4}
(( threads > 4 )) && threads=4

# Real path: eqcheck refuses a path through a symbolic link, as build/ is.
mkdir -p "$work" || { echo "MUTANT PROOF $name: UNDECIDED (cannot make $work)"; exit 2; }
work_abs=$(realpath "$work")
cd "$root"

undecided() {
  echo "MUTANT PROOF $name: UNDECIDED ($*)"
  [[ -d ${work_abs:-/nonexistent} ]] && echo "undecided: $*" > "$work_abs/verdict.txt"
  exit 2
}

for tool in gatesyn eqcheck python3; do
  command -v "$tool" > /dev/null || undecided "$tool not found"
done
[[ -n ${PDK_ROOT:-} ]] || undecided "PDK_ROOT is not set"
lib=$(realpath "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib")
[[ -s $lib ]] || undecided "missing $lib"

for file in "$unit" "$gate"; do
  [[ -s $file ]] || undecided "missing $file"
done

if [[ $name == original ]]; then
  desc=""
else
  desc=tests/mutants/$name.txt
  [[ -s $desc ]] || undecided "no description $desc"
fi

# ---- Mutant -----------------------------------------------------------------

# eqcheck's inputs lie one folder below its working folder.
rm -rf "$work_abs/in" "$work_abs/src" "$work_abs"/*.log "$work_abs"/*.yaml \
       "$work_abs"/*.json "$work_abs"/*.vcd "$work_abs/verdict.txt"
mkdir -p "$work_abs/in" "$work_abs/src/original" "$work_abs/src/mutant"
cp "$unit" "$gate" "$work_abs/src/original/"
cp "$gate" "$work_abs/src/mutant/"
patch_unit "$unit" "$work_abs/src/mutant/$(basename "$unit")" "$desc" || undecided "patch does not apply"

if [[ -n $desc ]]; then
  cmp -s "$unit" "$work_abs/src/mutant/$(basename "$unit")" && undecided "the patch changed nothing"
  diff "$unit" "$work_abs/src/mutant/$(basename "$unit")" > "$work_abs/mutant.diff"
fi

# ---- References and netlists ------------------------------------------------

# Each side is written as a reference (golden form) and synthesized (candidate
# form). The synthesis keeps the registers of the text and leaves out the
# rewrites that the checker proves worst.
for side in original mutant; do
  srcs=("$work_abs/src/$side/$(basename "$gate")" "$work_abs/src/$side/$(basename "$unit")")
  gatesyn ref --top "$top" --lib "$lib" -o "$work_abs/in/${side}_ref.v" \
    --findings "$work_abs/in/${side}_ref_findings.txt" "${srcs[@]}" \
    > "$work_abs/${side}_ref.log" 2>&1 || undecided "$side reference not written, log in $work_abs/${side}_ref.log"
  gatesyn --top "$top" --lib "$lib" --period 9766 --same-polarity --provable \
    --registers keep --threads "$threads" --stages "$work_abs/in/${side}_stages" \
    -o "$work_abs/in/${side}_net.v" "${srcs[@]}" \
    > "$work_abs/${side}_synth.log" 2>&1 || undecided "$side not synthesized, log in $work_abs/${side}_synth.log"
  for file in "$work_abs/in/${side}_ref.v" "$work_abs/in/${side}_ref.v.boxes" "$work_abs/in/${side}_net.v"; do
    [[ -s $file ]] || undecided "missing $file"
  done
done

if [[ -n $desc ]] && cmp -s <(grep -v '^file ' "$work_abs/in/original_ref_findings.txt"; sed 1d "$work_abs/in/original_ref.v") \
                          <(grep -v '^file ' "$work_abs/in/mutant_ref_findings.txt"; sed 1d "$work_abs/in/mutant_ref.v"); then
  undecided "the mutant elaborates to the same reference as the original"
fi

# ---- Checks -----------------------------------------------------------------

# check NAME GOLDEN_SIDE CANDIDATE_SIDE: sets result to equal, different or
# undecided, from the exit status and the verdict line together.
result=""
check() {
  local job=$1 golden=$2 candidate=$3 status=0 start end
  {
    echo "input_paths:"
    echo "  - ['in/${golden}_ref.v', 'in/${golden}_ref.v.boxes']"
    echo "  - ['in/${candidate}_net.v', 'in/${golden}_ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: ['$lib']"
    echo "mode: replace"
    echo "reset: {rst_n: 0}"
    echo "reset_cycles: 2"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "hints: ['in/${candidate}_stages']"
    echo "threads: $threads"
    echo "budget_wall_s: $budget"
    [[ -n $steps && $job != control && $job != fidelity ]] && echo "budget_steps: $steps"
    echo "report_json: '$job.json'"
    echo "log_file: '$job.eqcheck.log'"
    echo "trace_vcd: '$job.vcd'"
  } > "$work_abs/$job.yaml"
  start=$(date +%s.%N)
  (cd "$work_abs" && timeout $((budget + 60)) eqcheck --config "$job.yaml" > "$job.log" 2>&1) || status=$?
  end=$(date +%s.%N)
  local verdict
  verdict=$(grep -m1 -o "Verdict: [A-Z-]*" "$work_abs/$job.log" || true)
  case $status:$verdict in
    "0:Verdict: EQUIVALENT")     result=equal ;;
    "1:Verdict: NOT-EQUIVALENT") result=different ;;
    124:*)                       result=undecided; verdict="timed out after $((budget + 60)) s" ;;
    *)                           result=undecided; verdict="exit $status, ${verdict:-no verdict}" ;;
  esac
  printf "check %-9s golden %-8s candidate %-8s %-10s %6.1f s  (%s)\n" \
    "$job" "$golden" "$candidate" "$result" "$(awk -v a="$start" -v b="$end" 'BEGIN { print b - a }')" "$verdict" \
    | tee -a "$work_abs/checks.txt"
}

# The counterexample of a refuted check, from its report.
trace() {
  python3 - "$work_abs/$1.json" <<'EOF'
import json
import sys

report = json.load(open(sys.argv[1]))
print("  why: " + report.get("why", ""))
for difference in report.get("comparison", {}).get("differences", [])[:3]:
    witness = difference.get("witness", {})
    controls = {k: v for k, v in witness.items() if not k.startswith(("cor_data", "cm_threshold"))}
    print(f"  differs at {difference.get('golden')} in frame {difference.get('frames')}")
    print(f"  witness inputs as reported, without cor_data and cm_threshold: {controls}")
for suspect in report.get("diagnosis", {}).get("suspects", [])[:3]:
    print(f"  suspect: {suspect.get('cell')} ({suspect.get('net')})")
print("  assumed: " + "; ".join(report.get("assumes", [])))
EOF
}

rm -f "$work_abs/checks.txt"
echo "MUTANT PROOF $name: unit $top, mode replace, reset rst_n = 0 for 2 ticks, all inputs free"

check control original original
[[ $result == equal ]] || undecided "the control (original netlist against original RTL) is $result"
check fidelity mutant mutant
[[ $result == equal ]] || undecided "the fidelity check (mutant netlist against mutant RTL) is $result"

check forward original mutant
if [[ $result == different ]]; then
  trace forward | tee -a "$work_abs/checks.txt"
  echo "different: forward refuted" > "$work_abs/verdict.txt"
  echo "MUTANT PROOF $name: DIFFERENT (the mutant shows an output trace that the original cannot, trace in $work_abs/forward.vcd)"
  exit 1
fi
[[ $result == equal ]] || undecided "the forward check is undecided"

check reverse mutant original
if [[ $result == different ]]; then
  trace reverse | tee -a "$work_abs/checks.txt"
  echo "different: reverse refuted" > "$work_abs/verdict.txt"
  echo "MUTANT PROOF $name: DIFFERENT (the original shows an output trace that the mutant cannot, trace in $work_abs/reverse.vcd)"
  exit 1
fi
[[ $result == equal ]] || undecided "the reverse check is undecided"

echo "equal: unbounded, both ways" > "$work_abs/verdict.txt"
echo "MUTANT PROOF $name: EQUAL (unbounded, both ways, from reset)"
exit 0
