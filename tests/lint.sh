#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# lint.sh
# Lint and elaborate the RTL at eight and four lanes
# -----------------------------------------------------------------------------

set -euo pipefail

cd "$(dirname "$0")/.."

# ---- Inputs -----------------------------------------------------------------

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v
cell_lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
sram_lib_dir=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib
sram_libs=(
  "$sram_lib_dir/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"
  "$sram_lib_dir/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
)
models=(
  tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
  tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
)

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
if (( ${#rtl[@]} == 0 )); then
  echo "LINT FAIL: no RTL files in design.json"
  exit 1
fi

for tool in verilator yosys python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "LINT FAIL: $tool not found"
    exit 1
  fi
done

for file in "${rtl[@]}" "${models[@]}" "$cells" "$cell_lib" "${sram_libs[@]}" tests/lint.vlt; do
  if [[ ! -f $file ]]; then
    echo "LINT FAIL: missing $file"
    exit 1
  fi
done

# ---- Lint and elaboration ---------------------------------------------------

# The macros and cells come in as black boxes from their Liberty files.
liberty="read_liberty -lib $cell_lib"
for lib in "${sram_libs[@]}"; do
  liberty+="; read_liberty -lib $lib"
done

log=$(mktemp)
trap 'rm -f "$log"' EXIT

failed=()

for lanes in 8 4; do
  echo "== verilator -Wall, LANES=$lanes"
  if ! verilator --lint-only -Wall --timescale 1ns/1ps --top-module evp -GLANES="$lanes" \
      tests/lint.vlt "${rtl[@]}" "${models[@]}" -v "$cells"; then
    failed+=("verilator LANES=$lanes")
  fi

  echo "== yosys read_slang, LANES=$lanes"
  if ! yosys -p "$liberty; read_slang --top evp -G LANES=$lanes ${rtl[*]}; hierarchy -check -top evp; proc; check -assert" > "$log" 2>&1; then
    grep -i -A8 "error" "$log" || tail -n 20 "$log"
    failed+=("yosys LANES=$lanes")
  fi
done

if (( ${#failed[@]} > 0 )); then
  echo "LINT FAIL: ${failed[*]}"
  exit 1
fi

echo "LINT PASS"
