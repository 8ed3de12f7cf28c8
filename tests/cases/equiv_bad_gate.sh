#!/usr/bin/env bash
# The equivalence check must fail on the placed slice netlist with one AND gate turned into an OR.
# Run from the project root after make equiv-bsar_slice, whose netlist copy it changes.
set -u -o pipefail

netlist=${1:-build/checks/equiv/bsar_slice/in/net.v}
work=build/checks/equiv_bad_gate
rm -rf "$work"
mkdir -p "$work"
[ -r "$netlist" ] || { echo "FAIL: no slice netlist at $netlist"; exit 1; }

# Change the first two-input AND
sed '0,/^ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /' "$netlist" > "$work/changed.v"
if cmp -s "$netlist" "$work/changed.v"; then
  echo "FAIL: found no AND2x2 to change in $netlist"
  exit 1
fi
diff "$netlist" "$work/changed.v" | grep '^>'

make --no-print-directory equiv-bsar_slice EQUIV_NETLIST="$PWD/$work/changed.v" EQUIV_ROOT="$PWD/$work/run" \
  > "$work/make.log" 2>&1
status=$?
verdict=$(cat "$work/run/bsar_slice/status" 2>/dev/null)
tail -n 2 "$work/make.log" | cut -c1-200

# Exit status 1 of the checker means that it found a difference
if [ "$status" -ne 0 ] && [ "$verdict" = 1 ]; then
  echo "PASS: the check rejects the changed gate"
  exit 0
fi
echo "FAIL: the check did not find the changed gate (make exit $status, checker exit ${verdict:-none})"
exit 1
