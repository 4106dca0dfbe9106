#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# ci_report.sh
# Console report of one part of make ci
# -----------------------------------------------------------------------------
#
# usage: bash tests/ci_report.sh TITLE VERDICT START LOG LINES
#
# Prints TITLE with VERDICT (passed or failed), the seconds since START (as
# date +%s gave it) and LOG; then at most 30 of the part's verdict lines
# (the PASS, FAIL and pass/fail lines of its checks, the sign-off's item
# lines and the lines of nested parts); and, when VERDICT is failed, the
# last LINES lines of LOG. A missing or empty log is reported as a failure
# and makes this script exit 1, so that a part whose output was lost is not
# taken for a pass.

set -uo pipefail

if (( $# != 5 )); then
  echo "usage: bash tests/ci_report.sh TITLE VERDICT START LOG LINES"
  exit 2
fi
title=$1 verdict=$2 start=$3 log=$4 lines=$5
case $verdict in
  passed|failed) ;;
  *) echo "$title: unknown verdict '$verdict'"; exit 2 ;;
esac

seconds=$(( $(date +%s) - start ))
if [[ ! -s $log ]]; then
  echo "$title failed in $seconds s: its log $log is missing or empty"
  exit 1
fi
echo "$title $verdict in $seconds s, log in $log"

# Verdict lines, at most 30, and every line of a nested part's report.
# Expected failures of doctored copies print many BENCH FAIL and simulator
# error lines; those are left to the log.
grep -E '(^|[ :])(PASS|FAIL|PARTIAL)([ :(,]|$)|: (pass|fail)$|[0-9]+ passed|^==+ ' "$log" \
  | grep -vE '^(BENCH FAIL|%Error|\[[0-9]+\])' | cut -c1-220 \
  | awk '/^==+ .* (passed|failed) in [0-9]+ s/ { print; next } ++n <= 30'

if [[ $verdict == failed ]]; then
  echo "---- last $lines lines of $log"
  tail -n "$lines" "$log" | cut -c1-300
fi
exit 0
