#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# activity_sim.sh
# Switching activity of a netlist run in Poppy
# -----------------------------------------------------------------------------

set -uo pipefail

usage="usage: activity_sim.sh SOURCES LIBRARIES TOPS SCOPE FROM_PS SAIF [PLUSARG...]"
(( $# >= 6 )) || { echo "$usage"; exit 2; }
sources=$1
libraries=$2
tops=$3
scope=$4
from_ps=$5
saif=$6
shift 6
seconds=${ACTIVITY_SIM_SECONDS:-600}
threads=${ACTIVITY_SIM_THREADS:-4}

# ---- Inputs -----------------------------------------------------------------

command -v poppy > /dev/null || { echo "activity_sim: poppy not found"; exit 2; }
for list in "$sources" "$libraries"; do
  [[ -s $list ]] || { echo "activity_sim: missing $list"; exit 2; }
done

arguments=()
while read -r file; do
  [[ -n $file ]] && arguments+=("$file")
done < "$sources"
while read -r file; do
  [[ -n $file ]] && arguments+=(-v "$file")
done < "$libraries"
for top in ${tops//,/ }; do
  arguments+=(--top "$top")
done

# ---- Run --------------------------------------------------------------------

# The kit's cell models run without delays, so the activity holds no glitch,
# and --activity-from counts in the simulation's precision (ps).
rm -f "$saif"
timeout "$seconds" poppy sim --seed 1 --threads "$threads" --build-threads "$threads" \
  --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= -nospecify \
  --activity "$saif" --activity-scope "$scope" --activity-from "$from_ps" \
  "${arguments[@]}" "$@"
status=$?
(( status == 124 )) && echo "activity_sim: the run ran out of its $seconds s"
exit $status
