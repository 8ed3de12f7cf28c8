#!/usr/bin/env bash
# The BIST run on the routed netlists must fail when one bit of one slice SRAM is stuck at 0, and
# its result must name that macro and no other, by the partitions' STATUS, by each partition's
# BIST_MACRO_FAIL read over the ring and by the engines' compare flops. Run from the project root once
# `make check-netlists` has written the netlists: bist_netlist_stuck.sh [NETLIST_FOLDER [MACRO [EXPECTED]]].
# EXPECTED is the macro that the result must name, MACRO unless given.
set -u -o pipefail

netlists=${1:-build/checks/netlists}
macro=${2:-u_slice2/g_bank[1].u_sram/u_macro}
expected=${3:-$macro}
work=${BIST_STUCK_BUILD:-build/tests/bist_netlist_stuck}
rm -rf "$work"
mkdir -p "$work"
for level in bsar_top bsar_slice bsar_ingress; do
  [ -r "$netlists/$level.v" ] || { echo "FAIL: no $netlists/$level.v"; exit 1; }
done

# Partition and bank of the expected macro, and its bits in the top's STATUS and its slice's registers
if [[ ! $expected =~ ^u_slice([0-3])/g_bank\[([0-3])\]\.u_sram/u_macro$ ]]; then
  echo "FAIL: $expected is not a slice SRAM"
  exit 1
fi
slice=${BASH_REMATCH[1]}
bank=${BASH_REMATCH[2]}
name=slice$slice
bit=$((6 + slice))

python3 scripts/bist_netlist.py --netlist "$netlists/bsar_top.v" --netlist "$netlists/bsar_slice.v" \
  --netlist "$netlists/bsar_ingress.v" --work "$work/sim" --stuck "$macro" --threads 3 \
  > "$work/check.log" 2>&1
status=$?
grep -E '^(STUCK|READBACK|RING_FAIL|RING_MACRO_FAIL|MACRO_FAIL|FIGURE (bist_cycles|ring_macros_named))' "$work/check.log"

# Exactly the expected macro, by STATUS, by BIST_MACRO_FAIL and by the compare flops
ring=$(grep '^RING_FAIL ' "$work/check.log" | sort)
expected_ring=$(printf 'RING_FAIL %s (slice STATUS bit 3)\nRING_FAIL %s (top STATUS bit %d)\n' "$name" "$name" "$bit" \
  | sort)
words=$(grep -E '^READBACK \w+ BIST_MACRO_FAIL ' "$work/check.log" | sort)
expected_words=$(for partition in ingress slice0 slice1 slice2 slice3; do
  word=0
  [ "$partition" = "$name" ] && word=$((1 << bank))
  printf 'READBACK %s BIST_MACRO_FAIL %08x\n' "$partition" "$word"
done | sort)
ring_macros=$(grep '^RING_MACRO_FAIL ' "$work/check.log" | awk '{print $2}')
macros=$(grep '^MACRO_FAIL ' "$work/check.log" | awk '{print $2}')
disagree=$(grep -c '^BENCH FAIL .*BIST_MACRO_FAIL' "$work/check.log")
if [ "$status" -ne 0 ] && grep -q "^READBACK top STATUS .*done 1 fail 1 " "$work/check.log" \
    && [ "$(grep -c '^STUCK ' "$work/check.log")" -eq 1 ] && [ "$ring" = "$expected_ring" ] \
    && [ "$words" = "$expected_words" ] && [ "$ring_macros" = "$expected" ] && [ "$disagree" -eq 0 ] \
    && grep -qx 'FIGURE ring_macros_named 1' "$work/check.log" && [ "$macros" = "$expected" ]; then
  echo "PASS: the BIST run fails and names $name (top STATUS bit $bit, its STATUS bit 3), and $expected alone" \
    "(its BIST_MACRO_FAIL bit $bank over the ring, and its compare flops)"
  exit 0
fi
echo "FAIL: the stuck bit planted in $macro was missed, or the result names other than $expected (exit $status)"
grep '^BENCH FAIL .*BIST_MACRO_FAIL' "$work/check.log"
tail -n 5 "$work/check.log"
exit 1
