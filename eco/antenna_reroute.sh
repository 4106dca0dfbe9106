#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# antenna_reroute.sh
# Antenna faults of an ECO stage routed again
# -----------------------------------------------------------------------------
# usage: antenna_reroute.sh STAGE_DIR LAYERS
#
# The layout tool's own check passes nets that sign-off's check fails at the
# macros' input pins, where a met4 branch reaches the pin through met5 with
# no diffusion on it. Each net that OpenROAD's check fails in the stage's
# final DEF is routed again whole on LAYERS (eco/eco_route.sh), which keep
# every branch below met5 and so joined to its driver, and the result takes
# the place of the stage's final database. A second check must find nothing.
# The LEF variables and LAYOUT_RUN come from make.

set -uo pipefail

dir=${1:?usage}
layers=${2:?usage}
work=$dir/antenna

fail() {
  echo "antenna $dir: $*"
  exit 1
}

command -v openroad > /dev/null || fail "openroad not found"
rm -rf "$work" && mkdir -p "$work" || fail "cannot make $work"

# check DEF NAME: writes $work/NAME.rpt and sets count to the violating nets
check() {
  local log=$work/$2.log
  ANTENNA_DEF=$1 ANTENNA_REPORT=$work/$2.rpt openroad -no_init -threads 4 -exit eco/antenna_check.tcl \
    > "$log" 2>&1 || fail "check $2 failed, see $log"
  count=$(sed -n 's/.*ANT-0002\] Found \([0-9]*\) net violations\./\1/p' "$log")
  [[ -n $count ]] || fail "check $2 gave no count, see $log"
}

check "$dir/final/evp.def" before
echo "antenna $dir: $count nets fail before"
(( count == 0 )) && exit 0

awk '/^Net: /{ net = $2 } /VIOLATED/{ print net }' "$work/before.rpt" | sort -u > "$work/route_nets.txt"
[[ $(wc -l < "$work/route_nets.txt") -eq $count ]] || fail "the report names other nets than its count"
sed 's/^/antenna: /' "$work/route_nets.txt"

cp "$dir/final/evp.def" "$work/in.def"
bash eco/eco_route.sh "$work" "$work/in.def" "$work/route_nets.txt" "$layers" || fail "routing failed"

check "$work/final/evp.def" after
echo "antenna $dir: $count nets fail after"
(( count == 0 )) || fail "nets still fail, see $work/after.rpt"
cp "$work"/final/* "$dir/final/" || fail "cannot copy the result"
