#!/usr/bin/env bash
# The BIST run on the routed netlists must fail when one bit of one slice SRAM is stuck at 0, and
# its result must name that macro and no other. Run from the project root once `make check-netlists`
# has written the netlists: bist_netlist_stuck.sh [NETLIST_FOLDER [MACRO]].
set -u -o pipefail

netlists=${1:-build/checks/netlists}
macro=${2:-u_slice2/g_bank[1].u_sram/u_macro}
work=${BIST_STUCK_BUILD:-build/tests/bist_netlist_stuck}
rm -rf "$work"
mkdir -p "$work"
for level in bsar_top bsar_slice bsar_ingress; do
  [ -r "$netlists/$level.v" ] || { echo "FAIL: no $netlists/$level.v"; exit 1; }
done

# Partition of the macro and its bits in the top's and its own STATUS
partition=${macro%%/*}
case $partition in
  u_slice[0-3]) slice=${partition#u_slice} ;;
  *) echo "FAIL: $macro is not a slice SRAM"; exit 1 ;;
esac
name=slice$slice
bit=$((6 + slice))

python3 scripts/bist_netlist.py --netlist "$netlists/bsar_top.v" --netlist "$netlists/bsar_slice.v" \
  --netlist "$netlists/bsar_ingress.v" --work "$work/sim" --stuck "$macro" --threads 3 > "$work/check.log" 2>&1
status=$?
grep -E '^(STUCK|READBACK|RING_FAIL|MACRO_FAIL|FIGURE bist_cycles)' "$work/check.log"

# Exactly the planted macro, by the ring and by the engines' compare flops
ring=$(grep '^RING_FAIL ' "$work/check.log" | sort)
expected_ring=$(printf 'RING_FAIL %s (slice STATUS bit 3)\nRING_FAIL %s (top STATUS bit %d)\n' "$name" "$name" "$bit" | sort)
macros=$(grep '^MACRO_FAIL ' "$work/check.log" | awk '{print $2}')
if [ "$status" -ne 0 ] && grep -q "^READBACK top STATUS .*done 1 fail 1 " "$work/check.log" \
    && [ "$(grep -c '^STUCK ' "$work/check.log")" -eq 1 ] && [ "$ring" = "$expected_ring" ] && [ "$macros" = "$macro" ]; then
  echo "PASS: the BIST run fails and names $name (top STATUS bit $bit, its STATUS bit 3) and $macro alone"
  exit 0
fi
echo "FAIL: the stuck bit in $macro was missed or other macros were named (exit $status)"
tail -n 5 "$work/check.log"
exit 1
