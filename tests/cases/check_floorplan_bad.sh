#!/usr/bin/env bash
# The floorplan check must fail on a placed slice whose first memory is turned to face away from
# its partner. Run from the project root after the slice is placed.
set -u -o pipefail

placed=${1:-build/bsar_slice/placed.def}
work=build/tests/check_floorplan_bad
mkdir -p "$work"
[ -r "$placed" ] || { echo "FAIL: no placed slice at $placed"; exit 1; }

# Turn the first slice memory
awk '!done && / fakeram_256x128 / { if (sub(/\) FN ;/, ") N ;") || sub(/\) N ;/, ") FN ;")) done = 1 } { print }' \
  "$placed" > "$work/turned.def"
if cmp -s "$placed" "$work/turned.def"; then
  echo "FAIL: found no slice memory to turn in $placed"
  exit 1
fi

BSAR_LEVEL=bsar_slice BSAR_DEF=$work/turned.def openroad -exit -no_init -no_splash scripts/check_floorplan.tcl \
  > "$work/check.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) macro_orientation' "$work/check.log"
if [ "$status" -ne 0 ] && grep -q '^FAIL macro_orientation' "$work/check.log"; then
  echo "PASS: the check rejects the turned memory"
  exit 0
fi
echo "FAIL: the check accepted the turned memory (exit $status)"
exit 1
