#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh
# Spare-aware checks on good and doctored layouts
# -----------------------------------------------------------------------------

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

work=${SPARES_CHECKS:-build/spares_checks}
reference=${SPARES_REFERENCE:-build/compact/final/evp.def}
placed=${SPARES_PLACED:-build/compact/place/evp_placed.def}
stitch_log=${SPARES_STITCH_LOG:-build/compact/orfs/logs/sky130hd/evp/base/3_1_place_gp_skip_io.log}

# ---- Inputs -----------------------------------------------------------------

for file in "$reference" "$placed" "$stitch_log"; do
  if [[ ! -s $file ]]; then
    echo "spare checks: FAIL, missing $file"
    exit 1
  fi
done
if [[ -z ${FLOW_HOME:-} || -z ${PDK_ROOT:-} ]]; then
  echo "spare checks: FAIL, FLOW_HOME and PDK_ROOT must be set"
  exit 1
fi
cell_lef=$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
sram_dir=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lef
sram_lefs=("$sram_dir/sky130_sram_1kbyte_1rw1r_32x256_8.lef" "$sram_dir/sky130_sram_2kbyte_1rw1r_32x512_8.lef")

# ---- Test layouts -----------------------------------------------------------
# The field is sown again whenever the layout under it is newer.

mkdir -p "$work/logs" "$work/scan"
spares=$work/evp_spares.def
fixed=$work/evp_fix.def
placed_spares=$work/evp_placed_spares.def
bad=$work/bad

if [[ ! -s $fixed || $reference -nt $fixed || ! -s $placed_spares || $placed -nt $placed_spares ]]; then
  python3 tests/spares/make_field.py --def "$reference" --out "$spares" --fix-out "$fixed" || exit 1
  python3 tests/spares/make_field.py --def "$placed" --out "$placed_spares" || exit 1
  rm -rf "$bad"
fi
if [[ ! -d $bad ]]; then
  python3 tests/spares/make_bad.py --spares "$spares" --fix "$fixed" --placed "$placed_spares" \
    --out-dir "$bad" || exit 1
fi

# ---- Checks -----------------------------------------------------------------

run_check() {
  local check=$1 layout=$2
  case $check in
    spares)        python3 eco/check_spares.py --def "$layout" --reference "$reference" ;;
    spares-placed) python3 eco/check_spares.py --def "$layout" --reference "$placed" ;;
    spares-fix)    python3 eco/check_spares.py --def "$layout" --stage fix --reference "$reference" \
                       --base "$spares" ;;
    spares-noref)  python3 eco/check_spares.py --def "$layout" --stage fix ;;
    hold)          python3 flow/hold_share.py --def "$layout" --lef "$cell_lef" "${sram_lefs[@]}" ;;
    banned)        python3 eco/check_banned.py --patterns eco/banned_patterns.txt --def "$layout" ;;
    floorplan)     python3 tests/check_floorplan.py --def "$layout" --config flow/config.mk --layout compact ;;
    scan)          python3 tests/scan/scan_chains.py --def "$placed" --stitch-log "$stitch_log" \
                       --record "$work/scan/chains.tsv" --probes "$work/scan/scan_chains.svh" \
                       --check-def "$layout" ;;
    scan-placed)   python3 tests/scan/scan_chains.py --def "$layout" --stitch-log "$stitch_log" \
                       --record "$work/scan/chains.tsv" --probes "$work/scan/scan_chains.svh" ;;
  esac
}

# check, layout, expected verdict, text that the failure must print
cases=(
  "spares|$spares|PASS|"
  "spares-fix|$fixed|PASS|"
  "spares-placed|$placed_spares|PASS|"
  "hold|$reference|PASS|"
  "hold|$spares|PASS|"
  "hold|$fixed|PASS|"
  "banned|$reference|PASS|"
  "banned|$spares|PASS|"
  "banned|$fixed|PASS|"
  "floorplan|$placed|PASS|"
  "floorplan|$placed_spares|PASS|"
  "scan-placed|$placed|PASS|"
  "scan|$spares|PASS|"
  "scan|$fixed|PASS|"
  "scan-placed|$placed_spares|PASS|"
  "spares|$bad/hold_as_spare.def|FAIL|spare_g000_inv is a sky130_fd_sc_hd__clkbuf"
  "hold|$bad/hold_as_spare.def|FAIL|named like spares"
  "spares|$bad/delay_as_spare.def|FAIL|spare_g001_mux2 is a sky130_fd_sc_hd__dlygate4sd3_1"
  "hold|$bad/delay_as_spare.def|FAIL|named like spares"
  "banned|$bad/delay_as_spare.def|FAIL|banned sky130_fd_sc_hd__dlygate4sd3_1"
  "spares|$bad/buffer_as_spare.def|FAIL|spare_g002_and2 is a sky130_fd_sc_hd__buf"
  "hold|$bad/buffer_as_spare.def|FAIL|named like spares"
  "spares|$bad/spare_flop.def|FAIL|no flop may be a spare"
  "hold|$bad/spare_flop.def|FAIL|named like spares"
  "scan|$bad/spare_flop.def|FAIL|spare_g003_and2 is named like a spare but is a sky130_fd_sc_hd__sdfxtp_1"
  "spares|$bad/incomplete_group.def|FAIL|group g004 lacks nor2_1"
  "spares|$bad/moved_cell.def|FAIL|changed master, place or orientation"
  "spares|$bad/untied_input.def|FAIL|spare_g005_nand2_0/B is on no net"
  "spares|$bad/driven_output.def|FAIL|spare_g006_inv/Y drives stray_spare_output"
  "spares|$bad/tie_neighbour.def|FAIL|spare_g007_tie has no free site"
  "spares|$bad/malformed_name.def|FAIL|spare_g8_inv (sky130_fd_sc_hd__inv_1) is named like a spare"
  "hold|$bad/malformed_name.def|FAIL|named like spares"
  "spares|$bad/banned_spare.def|FAIL|spare_g010_mux2 is a sky130_fd_sc_hd__mux4_1"
  "banned|$bad/banned_spare.def|FAIL|banned sky130_fd_sc_hd__mux4_1"
  "spares|$bad/spare_on_chain.def|FAIL|spare_g009_inv/Y drives spare_chain_link"
  "scan|$bad/spare_on_chain.def|FAIL|spare spare_g009_inv is on the chain"
  "spares|$bad/far_units.def|FAIL|u_core_reset_pclk: nearest group"
  "scan|$bad/swapped_links.def|FAIL|first differing at position"
  "spares|$fixed|FAIL|drives abort_fix_0"
  "spares-fix|$spares|FAIL|0 spare and2 cells are used"
  "spares-fix|$bad/fix_wrong_run.def|FAIL|lane 3: spare_g032_and2 inputs are"
  "spares-fix|$bad/fix_ninth_and2.def|FAIL|9 spare and2 cells are used"
  "spares-fix|$bad/fix_filler_removed.def|FAIL|cells of $spares are missing"
  "spares-noref|$fixed|FAIL|the fix stage needs --reference"
  "spares|$work/absent.def|FAIL|missing $work/absent.def"
  "floorplan|$bad/placed_buffer_as_spare.def|FAIL|named like spares"
  "floorplan|$bad/placed_spare_flop.def|FAIL|named like spares"
  "floorplan|$bad/placed_malformed_name.def|FAIL|named like spares"
  "scan-placed|$bad/placed_spare_on_chain.def|FAIL|spare spare_g009_inv is on the chain"
  "scan-placed|$bad/placed_spare_flop.def|FAIL|is named like a spare but is a sky130_fd_sc_hd__sdfxtp_1"
)

# ---- Results ----------------------------------------------------------------

printf '%-14s %-48s %-8s %s\n' check layout result "first failure"
missed=0
for entry in "${cases[@]}"; do
  IFS='|' read -r check layout expected text <<< "$entry"
  name=$(basename "$layout" .def)
  log=$work/logs/${check}_$name.log
  run_check "$check" "$layout" > "$log" 2>&1
  status=$?
  verdict=PASS
  (( status != 0 )) && verdict=FAIL
  first=$(grep -m 1 -E '^(FAIL|SCAN FAIL|banned sky130)' "$log" | cut -c 1-90)
  matched=1
  [[ $verdict == "$expected" ]] || matched=0
  if [[ -n $text ]] && ! grep -qF -- "$text" "$log"; then
    matched=0
  fi
  if (( ! matched )); then
    missed=$((missed + 1))
    printf '%-14s %-48s %-8s %s\n' "$check" "${layout#$work/}" "MISS" "expected $expected ${text:+($text)}, see $log"
  else
    printf '%-14s %-48s %-8s %s\n' "$check" "${layout#$work/}" "$verdict" "$first"
  fi
done

echo "spare checks: ${#cases[@]} runs, $missed not as expected"
(( missed == 0 ))
