#!/usr/bin/env bash
# The reset check must fail when the BIST controller's done flag loses its reset. The changed copy
# of the controller lives in the build folder only. Run from the project root.
set -u -o pipefail

work=build/checks/reset_four_state_bad
rm -rf "$work"
mkdir -p "$work"

# Drop the first clear of done, which is the one under reset
sed "0,/^      done <= 1'b0;\$/{//d}" rtl/bsar_bist_ctrl.sv > "$work/bsar_bist_ctrl.sv"
if cmp -s rtl/bsar_bist_ctrl.sv "$work/bsar_bist_ctrl.sv"; then
  echo "FAIL: found no reset of done in rtl/bsar_bist_ctrl.sv"
  exit 1
fi
diff rtl/bsar_bist_ctrl.sv "$work/bsar_bist_ctrl.sv"

RESET_CHECK_BUILD=$PWD/$work/run scripts/reset_four_state.sh "$work/bsar_bist_ctrl.sv" > "$work/check.log" 2>&1
status=$?
grep -E 'bist_done|^(PASS|FAIL)' "$work/check.log"
if [ "$status" -ne 0 ] && grep -q '^RESET_CHECK bist_done .*unknown at cycle' "$work/check.log"; then
  echo "PASS: the check rejects the missing reset"
  exit 0
fi
echo "FAIL: the check accepted the missing reset (exit $status)"
exit 1
