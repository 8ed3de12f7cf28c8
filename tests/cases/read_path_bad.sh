#!/usr/bin/env bash
# The read path check must fail on a netlist with a 2:1 mux between the first read-data pin of its
# first memory and that pin's flop, and pass on the netlist as written. Run from the project root
# after make check-netlists.
set -u -o pipefail

netlist=${1:-build/checks/netlists/bsar_slice.v}
work=${2:-build/tests/read_path_bad}
rm -rf "$work"
mkdir -p "$work"
[ -r "$netlist" ] || { echo "FAIL: no netlist at $netlist"; exit 1; }

# Unchanged netlist
python3 scripts/check_read_path.py "$netlist" > "$work/unchanged.log" 2>&1
status=$?
grep '^\(PASS\|FAIL\) read_path' "$work/unchanged.log"
if [ "$status" -ne 0 ]; then
  echo "FAIL: the check rejects the unchanged netlist (exit $status), see $work/unchanged.log"
  exit 1
fi

# Mux on one read-data bit
# The kit has no mux cell, so the mux is an AO22 that takes the flop's scan enable and its
# complement as select, and the flop's scan input as the other data.
python3 - "$netlist" "$work/muxed.v" "$work/expected.txt" <<'PYTHON' || exit 1
import re
import sys

source, target, expected = sys.argv[1:]
text = open(source).read()
macro = re.search(r"^ (fakeram_256x128|fakeram7_256x32|fakeregfile_64x64) (\\\S+ |\w+)", text, re.M)
if not macro:
    sys.exit("FAIL: no memory in " + source)
end = text.index(");", macro.end())
read = re.compile(r"\.(rd_out|rdata_out)\(\{([^}]*)\}").search(text, macro.end(), end)
if not read:
    sys.exit("FAIL: no read-data pins on " + macro.group(2))
bits = [bit.strip() for bit in read.group(2).split(",")]
# An escaped name ends at a space
net = bits[0] + " " if bits[0].startswith("\\") else bits[0]
pin = f"{read.group(1)}[{len(bits) - 1}]"
flop_pin = f".D({net})"
if text.count(flop_pin) != 1:
    sys.exit(f"FAIL: {net} does not reach exactly one D pin")
at = text.index(flop_pin)
flop_start = text.rindex(";\n", 0, at) + 2
flop_end = text.index(");", at)
flop = text[flop_start:flop_end]
select = re.search(r"\.SE\(([^)]*)\)", flop)
other = re.search(r"\.SI\(([^)]*)\)", flop)
if not select or not other:
    sys.exit("FAIL: the flop of " + net + " has no scan pins")
cells = (f" wire read_path_select_n;\n wire read_path_mux_out;\n"
         f" INVx1_ASAP7_75t_R read_path_inverter (.A({select.group(1)}), .Y(read_path_select_n));\n"
         f" AO22x1_ASAP7_75t_R read_path_mux (.A1({net}), .A2(read_path_select_n), .B1({other.group(1)}),\n"
         f"    .B2({select.group(1)}), .Y(read_path_mux_out));\n")
module_end = text.index("\nendmodule", at) + 1
changed = text[:at] + ".D(read_path_mux_out)" + text[at + len(flop_pin):module_end] + cells + text[module_end:]
open(target, "w").write(changed)
instance = macro.group(2).strip().lstrip("\\")
open(expected, "w").write(f"{instance} {pin}: AO22x1_ASAP7_75t_R read_path_mux pin A1\n")
print(f"mux read_path_mux between {instance} {pin} and {flop.split()[1].lstrip(chr(92))}")
PYTHON

python3 scripts/check_read_path.py "$work/muxed.v" > "$work/check.log" 2>&1
status=$?
grep '^\(READ_PATH\|PASS\|FAIL\)' "$work/check.log"
if [ "$status" -ne 0 ] && grep -qF -f "$work/expected.txt" "$work/check.log" \
    && grep -q '^FAIL read_path .*, 1 not into a single flop$' "$work/check.log"; then
  echo "PASS: the check rejects the mux and names its pin"
  exit 0
fi
echo "FAIL: the check did not name the muxed pin (exit $status)"
exit 1
