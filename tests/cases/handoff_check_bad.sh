#!/usr/bin/env bash
# The hand-off checks must fail on a slice abstract that has lost a pin, on a slice SPEF that has
# lost a net, on a pin order whose place_pin file puts one pin a track off, and on a top GDS whose
# ingress cell has lost a layer. Run from the project root after make handoff, with its output
# folder (default build/handoff) and the build folder it came from (default build).
set -u -o pipefail

handoff=$(cd "${1:-build/handoff}" && pwd) || exit 1
build=${2:-build}
work=${HANDOFF_BAD_WORK:-build/tests/handoff_check_bad}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)
read_views="openroad -exit -no_init -no_splash -threads 3"
for file in "$handoff/bsar_slice/bsar_slice.lef" "$handoff/bsar_slice/bsar_slice_slow.spef" \
  "$handoff/pins/npu_north_pins.tcl" "$build/bsar_top/final.gds"; do
  [ -r "$file" ] || { echo "FAIL: no $file"; exit 1; }
done
failed=0

# Passes only if the log shows the expected failure and the run failed
expect_fail() {
  local name=$1 status=$2 pattern=$3 log=$4
  grep -E '^(FAIL|handoff_gds)' "$log" | head -3
  if [ "$status" -ne 0 ] && grep -qE "$pattern" "$log"; then
    echo "PASS: the check rejects $name"
  else
    echo "FAIL: the check accepted $name (exit $status)"
    failed=1
  fi
}

# A slice abstract without its first block_data pin
mkdir -p "$work/lost_pin"
cp "$handoff/bsar_slice/"bsar_slice_*.lib "$work/lost_pin/"
awk '/^  PIN block_data\[0\]$/ { skip = 1 } !skip { print } skip && /^  END block_data\[0\]$/ { skip = 0 }' \
  "$handoff/bsar_slice/bsar_slice.lef" > "$work/lost_pin/bsar_slice.lef"
cmp -s "$handoff/bsar_slice/bsar_slice.lef" "$work/lost_pin/bsar_slice.lef" && { echo "FAIL: no pin to remove"; exit 1; }
env BSAR_LEVEL=bsar_slice HANDOFF_LEVEL_DIR="$work/lost_pin" FLOW_HOME="$flow_home" \
  $read_views flow/common/handoff_check_views.tcl > "$work/lost_pin.log" 2>&1
expect_fail "an abstract without block_data[0]" $? '^FAIL liberty bsar_slice slow: 0 pins only in the LEF, 1 only in the model \(first block_data\[0\]\)' "$work/lost_pin.log"

# A slice SPEF without the first net that has a load
mkdir -p "$work/lost_net/bsar_slice"
for file in "$handoff/bsar_slice/"*; do ln -s "$file" "$work/lost_net/bsar_slice/"; done
rm "$work/lost_net/bsar_slice/bsar_slice_slow.spef"
awk '/^\*D_NET / && !done { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0; done = 1 }' \
  "$handoff/bsar_slice/bsar_slice_slow.spef" > "$work/lost_net/bsar_slice/bsar_slice_slow.spef"
env BSAR_LEVEL=bsar_slice BSAR_CORNER=slow BSAR_MODE=func HANDOFF_OUT="$work/lost_net" FLOW_HOME="$flow_home" \
  $read_views flow/common/handoff_check_netlist.tcl > "$work/lost_net.log" 2>&1
expect_fail "a SPEF without its first net" $? '^FAIL spef bsar_slice slow: [1-9][0-9]* drivers with loads' "$work/lost_net.log"

# A pin order with its first pin one M5 track (48 nm) east
mkdir -p "$work/pins"
cp "$handoff/pins/npu_north_pins.csv" "$work/pins/"
awk '/^place_pin / && !done { match($0, /\$bsar_west_x \+ [0-9.]+/); x = substr($0, RSTART + 15, RLENGTH - 15); \
  sub(/\$bsar_west_x \+ [0-9.]+/, sprintf("$bsar_west_x + %.3f", x + 0.048)); done = 1 } { print }' \
  "$handoff/pins/npu_north_pins.tcl" > "$work/pins/npu_north_pins.tcl"
cmp -s "$handoff/pins/npu_north_pins.tcl" "$work/pins/npu_north_pins.tcl" && { echo "FAIL: no pin to move"; exit 1; }
env BSAR_PINS="$work/pins/npu_north_pins" HANDOFF_WORK="$work/pins" FLOW_HOME="$flow_home" \
  $read_views flow/common/handoff_check_pins.tcl > "$work/pins.log" 2>&1
expect_fail "a place_pin file with a pin off its partner" $? '^FAIL pins npu_north_pins: 1 of [0-9]+ pins' "$work/pins.log"

# A top GDS whose ingress has lost its M4 (GDS layer 40)
python3 - "$build/bsar_top/final.gds" "$work/top_without_m4.gds" <<'PYTHON' || exit 1
import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.read(sys.argv[1])
layout.cell("bsar_ingress").shapes(layout.layer(40, 0)).clear()
layout.write(sys.argv[2])
PYTHON
python3 scripts/handoff_gds.py "$work/top_without_m4.gds" "$work/top_out.gds" \
  "$build/bsar_slice/final.gds" "$build/bsar_ingress/final.gds" > "$work/gds.log" 2>&1
expect_fail "a top whose ingress lost its M4" $? '^handoff_gds: bsar_ingress in .* differs' "$work/gds.log"

exit $failed
