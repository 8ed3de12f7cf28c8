#!/usr/bin/env bash
# The pin-order generator must fail on a top without its cell bus, on one with an unplaced pin
# (without a placement, or marked UNPLACED) and on one with a credit pin on the south edge, and
# make handoff-pin-check must fail when the committed pin orders differ from the layout's. A small
# DEF with one pin of each bus stands in for the routed top. Run from the project root;
# PIN_ORDER_WORK names another work folder.
set -u -o pipefail

work=${PIN_ORDER_WORK:-build/tests/pin_order_bad}
rm -rf "$work"
mkdir -p "$work/build/bsar_top" "$work/committed"
work=$(cd "$work" && pwd)

# A small top: one pin of each bus on its own edge, 0.96 um apart
python3 - "$work/good.def" <<'PYTHON' || exit 1
import sys

north = ["cell_valid", "cell_header[0]", "cell_data[0]", "credit_valid", "credit_client[0]",
         "credit_count[0]", "credit_buf", "credit_init"]
south = [f"{kind}{index}_{field}[0]"
         for index in range(4)
         for kind, fields in (("grant", ("valid", "client")), ("block", ("valid", "data")))
         for field in fields]
pins = []
for position, name in enumerate(north):
    direction = "INPUT" if name.startswith("cell") else "OUTPUT"
    pins.append((name, direction, 20012 + 960 * position, 39958))
for position, name in enumerate(south):
    direction = "INPUT" if name.startswith("grant") else "OUTPUT"
    pins.append((name, direction, 4012 + 960 * position, 42))
lines = ["VERSION 5.8 ;", "DESIGN bsar_top ;", "UNITS DISTANCE MICRONS 1000 ;",
         "DIEAREA ( 0 0 ) ( 40080 40000 ) ;", f"PINS {len(pins)} ;"]
for name, direction, x, y in pins:
    lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL",
              "      + PORT",
              "        + LAYER M5 ( -12 -42 ) ( 12 42 )",
              f"        + FIXED ( {x} {y} ) N ;"]
lines += ["END PINS", "END DESIGN", ""]
open(sys.argv[1], "w").write("\n".join(lines))
PYTHON

# Bad copies
awk '/^    - cell_/ { skip = 1 } !skip { print } skip && /;$/ { skip = 0 }' "$work/good.def" \
  | sed 's/^PINS [0-9]* ;/PINS 21 ;/' > "$work/no_cell_bus.def"
awk '/- credit_buf / { pin = 1 } pin && /FIXED/ { sub(/\+ FIXED \( [0-9]+ [0-9]+ \) N /, ""); pin = 0 } { print }' \
  "$work/good.def" > "$work/unplaced.def"
awk '/- credit_init / { pin = 1 } pin && /FIXED/ { sub(/\+ FIXED \( [0-9]+ [0-9]+ \) N/, "+ UNPLACED"); pin = 0 } { print }' \
  "$work/good.def" > "$work/marked_unplaced.def"
awk '/- credit_count\[0\] / { pin = 1 } pin && /FIXED/ { sub(/39958/, "42"); pin = 0 } { print }' \
  "$work/good.def" > "$work/wrong_edge.def"
for bad in no_cell_bus unplaced marked_unplaced wrong_edge; do
  if cmp -s "$work/good.def" "$work/$bad.def"; then
    echo "FAIL: the $bad copy is the same as the good DEF"
    exit 1
  fi
done

failed=0

# The good DEF must pass, so that the failures below are the faults' own
if python3 scripts/pin_order.py "$work/good.def" "$work/good" > "$work/good.log" 2>&1; then
  echo "PASS: the generator takes the good DEF"
else
  cat "$work/good.log"
  echo "FAIL: the generator rejects the good DEF"
  failed=1
fi

# Runs the generator on one bad copy and passes only if it fails with the expected message
expect_fail() {
  local bad=$1 message=$2 status
  python3 scripts/pin_order.py "$work/$bad.def" "$work/$bad" > "$work/$bad.log" 2>&1
  status=$?
  tail -n 1 "$work/$bad.log"
  if [ "$status" -ne 0 ] && grep -q "$message" "$work/$bad.log"; then
    echo "PASS: the generator rejects $bad"
    return 0
  fi
  echo "FAIL: the generator accepted $bad (exit $status)"
  return 1
}

expect_fail no_cell_bus "no port of cell_valid, cell_header, cell_data" || failed=1
expect_fail unplaced "pin credit_buf is unplaced" || failed=1
expect_fail marked_unplaced "pin credit_init is unplaced" || failed=1
expect_fail wrong_edge "pin credit_count\[0\] is on the south edge, not the north one" || failed=1

# The comparison with the committed files: equal passes, one moved pin fails
cp "$work/good.def" "$work/build/bsar_top/final.def"
cp "$work/good"/* "$work/committed/"
compare() {
  make --no-print-directory handoff-pin-check BSAR_BUILD="$work/build" HANDOFF_OUT="$work/out" \
    HANDOFF_PINS="$work/committed" > "$work/compare_$1.log" 2>&1
}
if compare equal; then
  echo "PASS: make handoff-pin-check takes committed files that match"
else
  tail -n 5 "$work/compare_equal.log"
  echo "FAIL: make handoff-pin-check rejects committed files that match"
  failed=1
fi
sed -i 's/^cell_data\[0\],input,north,M5,21.932,/cell_data[0],input,north,M5,21.98,/' "$work/committed/npu_north_pins.csv"
if cmp -s "$work/committed/npu_north_pins.csv" "$work/good/npu_north_pins.csv"; then
  echo "FAIL: found no cell_data[0] row to move in the committed copy"
  exit 1
fi
if ! compare moved && grep -q "pin orders differ from those in .*: npu_north_pins.csv$" "$work/compare_moved.log"; then
  echo "PASS: make handoff-pin-check rejects a committed pin order that differs"
else
  tail -n 5 "$work/compare_moved.log"
  echo "FAIL: make handoff-pin-check accepted a committed pin order that differs"
  failed=1
fi

exit $failed
