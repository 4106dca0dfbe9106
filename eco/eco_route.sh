#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# eco_route.sh
# Routing rounds of an ECO stage around held wiring
# -----------------------------------------------------------------------------
# usage: eco_route.sh STAGE_DIR DEF_IN NETS LAYERS [JOINS]
#
# NETS are routed whole; each line of JOINS (net inst pin layer box) routes a
# branch from a new pin to a net's kept wiring, one branch of a net a round,
# so that no new wire joins two old points of a net. Each round's routes are
# spliced into the layout, the fill near them is cleared, and a DRC marker on
# a routed net becomes a blockage for a repeat of that round.
# LAYOUT_RUN runs a layout script; the LEF variables come from make.

set -uo pipefail

dir=${1:?usage}
current=${2:?usage}
nets=${3:?usage}
layers=${4:?usage}
joins=${5:-}
repeats=${ECO_ROUTE_ROUNDS:-3}
clearance=${ECO_FILL_CLEARANCE:-3}
margin=${ECO_ROUTE_MARGIN:-20}

fail() {
  echo "eco route $dir: $*"
  exit 1
}

: "${LAYOUT_RUN:?LAYOUT_RUN is not set}"
mkdir -p "$dir/final"
rm -f "$dir"/round_* "$dir/final/evp.def"

# ---- Join rounds --------------------------------------------------------------
rounds=1
if [[ -n $joins ]]; then
  rounds=$(python3 - "$joins" "$dir" <<'EOF'
import collections, sys
seen = collections.Counter()
rounds = collections.defaultdict(list)
for line in open(sys.argv[1]):
    if line.strip():
        name = line.split()[0]
        seen[name] += 1
        rounds[seen[name]].append(line.strip())
for number, lines in rounds.items():
    with open(f"{sys.argv[2]}/round_{number}_joins.txt", "w") as out:
        out.write("\n".join(lines) + "\n")
print(max(rounds) if rounds else 1)
EOF
) || fail "join list not read"
fi

for round in $(seq "$rounds"); do
  round_nets=$dir/round_${round}_nets.txt
  round_joins=$dir/round_${round}_joins.txt
  stage_nets=$dir/round_${round}_stage_nets.txt
  if (( round == 1 )); then cp "$nets" "$round_nets"; else : > "$round_nets"; fi
  [[ -f $round_joins ]] || : > "$round_joins"
  { cat "$round_nets"; awk 'NF { print $1 }' "$round_joins"; } > "$stage_nets"
  blockages=$dir/round_${round}_blockages.txt
  : > "$blockages"
  reserve=$dir/round_${round}_reserve.txt
  : > "$reserve"
  for later in $(seq $((round + 1)) "$rounds"); do
    awk 'NF { print $2, $3 }' "$dir/round_${later}_joins.txt" >> "$reserve"
  done

  status=1
  for repeat in $(seq "$repeats"); do
    echo "eco route $dir: round $round, pass $repeat"
    log=$dir/round_${round}_$repeat
    ROUTE_DEF_IN=$current ROUTE_NETS=$round_nets ROUTE_JOINS=$round_joins ROUTE_LAYERS=$layers \
    ROUTE_MARGIN=$margin ROUTE_BLOCKAGES=$blockages ROUTE_RESERVE=$reserve ROUTE_DRC=$log.route_drc.rpt \
    ROUTE_ANTENNA=$log.route_antenna.rpt ROUTE_OUT_DEF=$dir/routed.def \
      $LAYOUT_RUN eco/route_nets.tcl > "$log.route.log" 2>&1 || fail "routing failed, see $log.route.log"
    python3 eco/splice_routes.py --layout "$current" --routed "$dir/routed.def" --nets "$round_nets" \
      --append "$round_joins" --out "$dir/spliced.def" || fail "splice failed"
    STAGE_DEF_IN=$dir/spliced.def STAGE_OUT=$dir/final STAGE_NETS=$stage_nets STAGE_FILL_CLEARANCE=$clearance \
      $LAYOUT_RUN eco/finish_stage.tcl > "$log.finish.log" 2>&1 || fail "finish failed, see $log.finish.log"
    python3 eco/drc_blockages.py --drc "$dir/final/drc.rpt" --nets "$stage_nets" --blockages "$blockages"
    status=$?
    (( status == 1 )) || break
  done
  grep -h -E '^\[(INFO|WARNING) (UKN|EVP)-07' "$log.finish.log"
  (( status == 0 )) || fail "DRC markers left in round $round, see $dir/final/drc.rpt"
  cp "$dir/final/evp.def" "$dir/round_${round}.def"
  current=$dir/round_${round}.def
done
echo "eco route $dir: $rounds rounds clean"
