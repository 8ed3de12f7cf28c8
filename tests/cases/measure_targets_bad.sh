#!/usr/bin/env bash
# The target measurement must fail on the placed slice when its clock is tightened from 941 to
# 700 ps, which takes the memory inputs below their 30 ps setup margin. Run from the project root
# after the slice is placed.
set -u -o pipefail

work=build/checks/measure_targets_bad
rm -rf "$work"
mkdir -p "$work"

# Tighten the clock in a copy of the constraints
sed 's/^set core_period 941$/set core_period 700/' constraints/bsar_slice/func.sdc > "$work/func.sdc"
if cmp -s constraints/bsar_slice/func.sdc "$work/func.sdc"; then
  echo "FAIL: found no core period to change in constraints/bsar_slice/func.sdc"
  exit 1
fi

make --no-print-directory targets-bsar_slice CHECKS_DIR="$PWD/$work" TARGETS_SDC="$PWD/$work/func.sdc" \
  > "$work/make.log" 2>&1
status=$?
grep '^TARGET' "$work/make.log"
if [ "$status" -ne 0 ] && grep -q '^TARGET macro_setup_bsar_slice .* FAIL$' "$work/make.log"; then
  echo "PASS: the measurement rejects the missed memory margin"
  exit 0
fi
echo "FAIL: the measurement accepted the tightened clock (exit $status)"
exit 1
