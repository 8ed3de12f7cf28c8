#!/usr/bin/env bash
# The floorplan check must fail on a placed slice whose first memory is turned to face away from
# its partner, and on one whose outline is drawn 2.2 um narrower than the frozen outline. Run from
# the project root after the slice is placed.
set -u -o pipefail

placed=${1:-build/bsar_slice/placed.def}
work=build/tests/check_floorplan_bad
mkdir -p "$work"
[ -r "$placed" ] || { echo "FAIL: no placed slice at $placed"; exit 1; }

# Runs the check on one bad copy and passes only if the named item fails
expect_fail() {
  local def=$1 item=$2 status
  BSAR_LEVEL=bsar_slice BSAR_DEF=$def openroad -exit -no_init -no_splash scripts/check_floorplan.tcl \
    > "$def.log" 2>&1
  status=$?
  grep -E "^(PASS|FAIL) $item" "$def.log"
  if [ "$status" -ne 0 ] && grep -q "^FAIL $item" "$def.log"; then
    echo "PASS: the check rejects $(basename "$def" .def)"
    return 0
  fi
  echo "FAIL: the check accepted $(basename "$def" .def) (exit $status)"
  return 1
}

# Turn the first slice memory
awk '!done && / fakeram_256x128 / { if (sub(/\) FN ;/, ") N ;") || sub(/\) N ;/, ") FN ;")) done = 1 } { print }' \
  "$placed" > "$work/turned.def"
if cmp -s "$placed" "$work/turned.def"; then
  echo "FAIL: found no slice memory to turn in $placed"
  exit 1
fi

# Narrow the outline by 2.2 um, the width of the first floorplan
awk '!done && /^DIEAREA / { $7 = $7 - 2214; done = 1 } { print }' "$placed" > "$work/narrow.def"
if cmp -s "$placed" "$work/narrow.def"; then
  echo "FAIL: found no outline to narrow in $placed"
  exit 1
fi

failed=0
expect_fail "$work/turned.def" macro_orientation || failed=1
expect_fail "$work/narrow.def" outline || failed=1
exit $failed
