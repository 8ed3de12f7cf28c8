#!/usr/bin/env bash
# The reset load check must name a flop planted on the first asynchronous stage of the core reset
# synchronizer, through a buffer, and count it as one more load that is not allowed. Run from the
# project root after make synth-bsar_top.
set -u -o pipefail

netlist=${1:-build/bsar_top/synth/bsar_top.v}
work=${2:-build/tests/reset_loads_bad}
stage=u_core_rst_sync.async_q[0]
rm -rf "$work"
mkdir -p "$work"
[ -r "$netlist" ] || { echo "FAIL: no netlist at $netlist"; exit 1; }

# Unchanged netlist, for the stage's count of loads
python3 scripts/check_reset_loads.py "$netlist" > "$work/unchanged.log" 2>&1
grep '^\(PASS\|FAIL\) reset_loads' "$work/unchanged.log"
before=$(grep -F "RESET_LOADS bsar_top $stage: " "$work/unchanged.log")
[ -n "$before" ] || { echo "FAIL: no count for $stage in $work/unchanged.log"; exit 1; }

# Flop behind a buffer on the stage's output
python3 - "$netlist" "$work/planted.v" "$stage" <<'PYTHON' || exit 1
import re
import sys

source, target, stage = sys.argv[1:]
text = open(source).read()
flop = re.search(r"^ +\w+ \\" + re.escape(stage) + r"\$\S* +\((.*?)\);", text, re.M | re.S)
if not flop:
    sys.exit(f"FAIL: no flop {stage} in {source}")
output = re.search(r"\.QN?\(([^)]*)\)", flop.group(1))
clock = re.search(r"\.CLK\(([^)]*)\)", flop.group(1))
if not output or not clock:
    sys.exit(f"FAIL: {stage} has no output or clock pin")
cells = (f" wire reset_load_planted_d;\n"
         f" BUFx2_ASAP7_75t_R reset_load_buffer (.A({output.group(1)}), .Y(reset_load_planted_d));\n"
         f" DFFHQNx1_ASAP7_75t_R reset_load_planted (.QN(), .CLK({clock.group(1)}), .D(reset_load_planted_d));\n")
module_end = text.index("\nendmodule", flop.end()) + 1
open(target, "w").write(text[:module_end] + cells + text[module_end:])
print(f"planted reset_load_planted on {output.group(1).strip()}, the output of {stage}")
PYTHON

python3 scripts/check_reset_loads.py "$work/planted.v" > "$work/check.log" 2>&1
status=$?
grep '^\(RESET_LOADS\|PASS\|FAIL\)' "$work/check.log"
after=$(grep -F "RESET_LOADS bsar_top $stage: " "$work/check.log")
expected=$(echo "$before" | awk '{sub(/:$/, "", $3); print $1, $2, $3 ":", $4 + 1, "loads,", $6 + 1, "not allowed"}')
if [ "$status" -ne 0 ] && [ "$after" = "$expected" ] \
    && grep -qF "RESET_LOAD bsar_top $stage: DFFHQNx1_ASAP7_75t_R reset_load_planted pin D via BUFx2_ASAP7_75t_R reset_load_buffer" \
      "$work/check.log"; then
  echo "PASS: the check rejects the planted flop and names it"
  exit 0
fi
echo "FAIL: the check did not name the planted flop (exit $status): '$after', expected '$expected'"
exit 1
