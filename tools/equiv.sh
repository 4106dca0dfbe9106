#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# equiv.sh
# Equivalence of an evp netlist against the RTL
# -----------------------------------------------------------------------------

set -euo pipefail

usage="usage: equiv.sh synth|layout NETLIST STAGE_DIR WORK_DIR"
kind=${1:?$usage}
netlist=${2:?$usage}
shown=$netlist
stages=${3:?$usage}
work=${4:?$usage}
budget=${EQUIV_SECONDS:-900}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "EQUIV FAIL ($kind): $*"
  exit 1
}

# ---- Inputs -----------------------------------------------------------------

case $kind in
  synth | layout) ;;
  *) fail "unknown netlist kind, $usage" ;;
esac

for tool in gatesyn eqcheck python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/sky130A/libs.ref
libs=("$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
      "$kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"
      "$kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib")

# EQUIV_DESIGN names another design file, such as that of a patched copy.
design=${EQUIV_DESIGN:-design.json}
[[ -s $design ]] || fail "missing design file $design"
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
(( ${#rtl[@]} > 0 )) || fail "no RTL files in $design"

for file in "$netlist" "$stages/hints.lec" "${libs[@]}" "${rtl[@]}"; do
  [[ -s $file ]] || fail "missing $file"
done

# The checker refuses a path through a symbolic link, and build/ is one.
mkdir -p "$work"
work=$(realpath "$work")
netlist=$(realpath "$netlist")
stages=$(realpath "$stages")
for index in "${!libs[@]}"; do
  libs[$index]=$(realpath "${libs[$index]}")
done
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/run.log"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

# ---- Reference --------------------------------------------------------------

# The layout drives scan_out from the chains, which the RTL ties low, so the
# port leaves both designs there.
remove=()
if [[ $kind == layout ]]; then
  remove=(--remove-port scan_out)
fi
lib_options=()
for lib in "${libs[@]}"; do
  lib_options+=(--lib "$lib")
done
gatesyn ref --top evp "${lib_options[@]}" "${remove[@]}" \
  -o "$work/in/ref.v" --findings "$work/in/ref_findings.txt" "${rtl[@]}" \
  > "$work/ref.log" 2>&1 || fail "reference not written, log in $work/ref.log"

# ---- Netlist ----------------------------------------------------------------

# Tap, fill and decap cells have no connection and antenna diodes no output.
# They go from the copy, so that the checker can run without guessing.
python3 - "$netlist" "$work/in/net.v" "$kind" <<'EOF' || fail "netlist copy not written"
import re
import sys

source, target, kind = sys.argv[1:]
text = open(source).read()
text = re.sub(r"^\s*\w+\s+\S+\s*\(\s*\);\n", "", text, flags=re.M)
text = re.sub(r"^\s*sky130_fd_sc_hd__diode_\d+\s+\S+\s*\(\s*\.DIODE\([^()]*\)\s*\);\n", "", text, flags=re.M)
if kind == "layout":
    header, semicolon, body = text.partition(";")
    header, removed = re.subn(r",\s*scan_out\b", "", header)
    body, declared = re.subn(r"^(\s*)output(\s+\[15:0\]\s+scan_out\s*;)", r"\1wire\2", body, count=1, flags=re.M)
    if removed != 1 or declared != 1:
        sys.exit("scan_out is not a port of the netlist")
    text = header + semicolon + body
open(target, "w").write(text)
EOF

# ---- Job --------------------------------------------------------------------

# The reference keeps some registers under generated names, so registers are
# matched by the checker rather than paired by name. Two clocks need
# control_rule off, which leaves glitches and crossings unchecked here.
lib_list=$(printf "'%s', " "${libs[@]}")
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: 'evp'"
  echo "verilog_design2_top: 'evp'"
  echo "liberty_files: [${lib_list%, }]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['core_clk', 'pclk']"
  echo "control_rule: off"
  if [[ $kind == layout ]]; then
    echo "constants: {scan_en: 0}"
  fi
  echo "no_guess: true"
  echo "hints: ['in/stages']"
  echo "threads: 4"
  echo "budget_wall_s: $budget"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# ---- Proof ------------------------------------------------------------------

cd "$work"
status=0
timeout $((budget + 120)) eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep "Verdict:" run.log || tail -n 5 run.log
case $status in
  0)   grep -q "Verdict: EQUIVALENT" run.log || fail "exit 0 without a verdict of equivalence" ;;
  1)   fail "not equivalent, log in $work/run.log" ;;
  2)   fail "no answer within the budget, log in $work/run.log" ;;
  124) fail "timed out after $((budget + 120)) s, log in $work/run.log" ;;
  *)   fail "checker exit $status, log in $work/run.log" ;;
esac
echo "EQUIV PASS ($kind): $shown"
