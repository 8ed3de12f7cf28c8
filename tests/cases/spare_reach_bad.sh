#!/usr/bin/env bash
# The spare cell check must reject a layout without an interior cluster and one with an open spare input.
# Run from the project root.
set -euo pipefail

cases=tests/cases/spare_reach
work=build/tests/spare_reach_bad
lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
rm -rf "$work"
mkdir -p "$work"
for view in asap7sc7p5t_28_R_1x_220121a.lef fakeram7_256x32.lef; do
  [ -r "$lef/$view" ] || { echo "FAIL: no $lef/$view"; exit 1; }
done

# The committed layouts must be those that the generator writes
python3 "$cases/make_cases.py" "$work/generated" || { echo "FAIL: make_cases.py did not run"; exit 1; }
for layout in good missing_cluster missing_tie; do
  if ! cmp -s "$work/generated/$layout.def" "$cases/$layout.def"; then
    echo "FAIL: $cases/$layout.def differs from what make_cases.py writes; run it again"
    exit 1
  fi
done

# Runs the check on one layout into the named log; the status is the check's
check() {
  local log=$1 layout=$2
  shift 2
  python3 scripts/check_spare_reach.py --def "$cases/$layout.def" --lef "$lef/asap7sc7p5t_28_R_1x_220121a.lef" \
    --lef "$lef/fakeram7_256x32.lef" --level bsar_slice --limit 65 "$@" > "$work/$log.log" 2>&1
}

# Passes only if the check exits 1 on the layout and prints every expected line
expect_fail() {
  local layout=$1 name=$2 status=0 pattern
  shift 2
  check "$layout" "$layout" || status=$?
  grep -E '^SPARE .*FAIL' "$work/$layout.log" || true
  for pattern in "$@"; do
    if ! grep -qE "$pattern" "$work/$layout.log"; then
      echo "FAIL: the check did not print $pattern on $name (exit $status)"
      return 1
    fi
  done
  if [ "$status" -ne 1 ]; then
    echo "FAIL: the check exited $status on $name, not 1"
    return 1
  fi
  echo "PASS: the check rejects $name"
}

failed=0

# The good layout must pass, so that the failures below are the faults' own
status=0
check good good || status=$?
if [ "$status" -eq 0 ] && [ "$(tail -n 1 "$work/good.log")" = "SPARE bsar_slice PASS" ]; then
  grep '^SPARE \(count\|reach\)' "$work/good.log"
  echo "PASS: the check takes the good layout"
else
  cat "$work/good.log"
  echo "FAIL: the check rejects the good layout (exit $status)"
  failed=1
fi

expect_fail missing_cluster "the layout without cluster c002" \
  '^SPARE reach bsar_slice INVx1 [0-9.]+ <=65 FAIL worst u_logic\.g\[[0-9]+\] at \((8|9|10|11)[0-9]\.[0-9]+, ' \
  '^SPARE cluster bsar_slice 4 of 4 clusters hold the 8 types of c000 PASS$' \
  '^SPARE ties bsar_slice 84 inputs on 8 tie cells PASS$' \
  '^SPARE bsar_slice FAIL$' || failed=1
expect_fail missing_tie "the layout with input B of spare_c001_nand0 open" \
  '^SPARE pin bsar_slice spare_c001_nand0 B input on no net FAIL$' \
  '^SPARE ties bsar_slice 105 inputs on 10 tie cells FAIL$' \
  '^SPARE bsar_slice FAIL$' || failed=1
if grep -q '^SPARE reach .* FAIL' "$work/missing_tie.log"; then
  echo "FAIL: the open spare input also failed the reach"
  failed=1
fi

# A layout without spares is a failure, not an empty pass
status=0
check no_spare good --prefix unused_ || status=$?
tail -n 2 "$work/no_spare.log"
if [ "$status" -eq 1 ] && grep -q '^SPARE error bsar_slice no spare' "$work/no_spare.log" \
    && [ "$(tail -n 1 "$work/no_spare.log")" = "SPARE bsar_slice FAIL" ]; then
  echo "PASS: the check rejects a layout without spares"
else
  echo "FAIL: the check accepted a layout without spares (exit $status)"
  failed=1
fi

exit $failed
