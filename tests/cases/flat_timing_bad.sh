#!/usr/bin/env bash
# Flat timing must fail when one net of the slice carries a thousand times its extracted
# capacitance, and must pass on the same inputs as extracted. The net is the first one that a slice
# flop drives into logic. Run from the project root once every level is routed.
set -u -o pipefail

spef=${1:-build/bsar_slice/results/asap7/bsar_slice/base/6_final.spef}
work=${2:-build/tests/flat_timing_bad}
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)
[ -r "$spef" ] || { echo "FAIL: no slice SPEF at $spef"; exit 1; }

# Unchanged inputs
make --no-print-directory flat-timing CHECKS_DIR="$work/reference" > "$work/reference.log" 2>&1
status=$?
grep '^FLAT .* \(PASS\|FAIL\)$' "$work/reference.log"
if [ "$status" -ne 0 ] || [ "$(grep -c '^FLAT .* PASS$' "$work/reference.log")" -ne 6 ]; then
  echo "FAIL: flat timing does not pass on the unchanged inputs (exit $status), see $work/reference.log"
  exit 1
fi

# Load one net
python3 - "$spef" "$work/bsar_slice.spef" <<'PYTHON' || exit 1
import re
import sys

source, target = sys.argv[1:]
FACTOR = 1000
FLOP = re.compile(r"(DFF|SDF)")
NOT_LOGIC = re.compile(r"(DFF|SDF|BUF|INV|HB)")
names = {}
block = []
done = False
with open(source) as inputs, open(target, "w") as output:
    for line in inputs:
        if done:
            output.write(line)
            continue
        if not block:
            match = re.match(r"(\*\d+) (\S+)$", line)
            if match:
                names[match.group(1)] = match.group(2)
            if not line.startswith("*D_NET "):
                output.write(line)
                continue
        block.append(line)
        if not line.startswith("*END"):
            continue
        pins = [re.match(r"\*I (\S+) ([IOB]) .*\*D (\S+)", entry) for entry in block if entry.startswith("*I ")]
        drivers = [pin for pin in pins if pin and pin.group(2) == "O"]
        loads = [pin for pin in pins if pin and pin.group(2) == "I"]
        if len(drivers) == 1 and FLOP.match(drivers[0].group(3)) and drivers[0].group(1).endswith(":QN") \
                and any(not NOT_LOGIC.match(pin.group(3)) for pin in loads):
            section = None
            for entry in block:
                fields = entry.split()
                if entry.startswith("*D_NET "):
                    net, total = fields[1], float(fields[2])
                    entry = f"*D_NET {net} {total * FACTOR:g}\n"
                elif entry.startswith("*"):
                    section = fields[0]
                elif section == "*CAP" and len(fields) in (3, 4):
                    entry = " ".join(fields[:-1] + [f"{float(fields[-1]) * FACTOR:g}"]) + "\n"
                output.write(entry)
            driver = drivers[0].group(1).split(":")
            print(f"net {names.get(net, net)} from {names.get(driver[0], driver[0])}/{driver[1]}: "
                  f"{total * 1000:.3f} fF raised to {total * FACTOR * 1000:.1f} fF")
            done = True
        else:
            output.writelines(block)
        block = []
if not done:
    sys.exit("FAIL: no net from a flop into logic in " + source)
PYTHON

make --no-print-directory flat-timing CHECKS_DIR="$work/loaded" FLAT_SPEF_bsar_slice="$work/bsar_slice.spef" \
  > "$work/loaded.log" 2>&1
status=$?
grep '^FLAT .* \(PASS\|FAIL\)$' "$work/loaded.log"
grep -m2 -E '^(Startpoint|Endpoint):' "$work/loaded/flat_timing/flat_func_slow_setup.rpt" 2>/dev/null
if [ "$status" -ne 0 ] && grep -q '^FLAT func slow .* FAIL$' "$work/loaded.log"; then
  echo "PASS: flat timing rejects the loaded net"
  exit 0
fi
echo "FAIL: flat timing accepted the loaded net (exit $status)"
exit 1
