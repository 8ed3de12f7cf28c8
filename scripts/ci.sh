#!/usr/bin/env bash
# Continuous integration: sources, bench, the slice through global placement, equivalence,
# early constraint checks at every level and the floorplan check. Run from the project root.
set -u -o pipefail

cores=${CI_CORES:-8}
out=build/ci
mkdir -p "$out"
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name"
    tail -n 3 "$out/$name.log"
  else
    failed=$((failed + 1))
    echo "FAIL $name"
    tail -n 40 "$out/$name.log"
  fi
}

# Sources and bench at every level
for level in bsar_slice bsar_ingress bsar_top; do
  step "bench-$level" signoff run "signoff/$level.toml" --only lock,design,bench -j "$cores" \
    --out "build/signoff/$level.bench"
done

# Slice through global placement, then its netlist against the RTL
step place-bsar_slice make place-bsar_slice
step equiv-bsar_slice make equiv-bsar_slice

# Other levels as synthesized
step synth-bsar_ingress make synth-bsar_ingress
step synth-bsar_top make synth-bsar_top

# Constraints and taps before routing
step early-bsar_slice signoff run signoff/bsar_slice.toml --early build/bsar_slice/placed.def -j "$cores" \
  --out build/signoff/bsar_slice.early
step early-bsar_ingress signoff run signoff/bsar_ingress.toml --early build/bsar_ingress/synth/bsar_ingress.v -j "$cores" \
  --out build/signoff/bsar_ingress.early
step early-bsar_top signoff run signoff/bsar_top.toml --early build/bsar_top/synth/bsar_top.v -j "$cores" \
  --out build/signoff/bsar_top.early

# Floorplan and scan targets on the placed slice
step floorplan-bsar_slice env BSAR_LEVEL=bsar_slice BSAR_DEF=build/bsar_slice/placed.def \
  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
step floorplan-bad-input bash tests/cases/check_floorplan_bad.sh build/bsar_slice/placed.def

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
