#!/usr/bin/env bash
# The scan shift simulation must fail on a slice whose chain 3 is cut: one flop halfway along it
# takes a constant in place of its scan input. Run from the project root once the slice is routed.
set -u -o pipefail

netlist=${1:-build/bsar_slice/results/asap7/bsar_slice/base/6_final.v}
chains=${2:-build/bsar_slice/scan_chains.txt}
work=build/tests/scan_shift_broken
mkdir -p "$work"
for file in "$netlist" "$chains"; do
  [ -r "$file" ] || { echo "FAIL: no $file"; exit 1; }
done

# Cut chain 3 at its middle flop
python3 - "$netlist" "$chains" "$work/broken.v" <<'PYTHON' || exit 1
import re
import sys

netlist, chains, broken = sys.argv[1:]
members = []
current = None
for line in open(chains):
    match = re.match(r"chain (\d+) ", line)
    if match:
        current = int(match.group(1))
    elif current == 3 and line.strip():
        members.append(line.strip().replace("\\", ""))
if not members:
    sys.exit("FAIL: chain 3 is not in " + chains)
flop = members[len(members) // 2]
text = open(netlist).read()
start = text.find("\\" + flop + " ")
if start < 0:
    sys.exit("FAIL: flop " + flop + " is not in " + netlist)
end = text.index(");", start)
cell, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end])
if count != 1:
    sys.exit("FAIL: no scan input on " + flop)
open(broken, "w").write(text[:start] + cell + text[end:])
print("cut chain 3 at " + flop)
PYTHON

python3 scripts/scan_shift.py bsar_slice --netlist "$work/broken.v" --chains "$chains" --work "$work/sim" \
  > "$work/check.log" 2>&1
status=$?
tail -n 1 "$work/check.log"
if [ "$status" -ne 0 ] && grep -q '^FAIL scan shift of bsar_slice: chains scan_out\[3\], ' "$work/check.log"; then
  echo "PASS: the scan shift simulation finds the cut chain and no other"
  exit 0
fi
echo "FAIL: the cut chain went unseen or other chains failed (exit $status)"
exit 1
