#!/usr/bin/env bash
# Continuous integration: unit benches, sources, bench, coverage and mutants at every level, the slice through placement,
# equivalence, early constraint checks at every level, the floorplan check, the memory read path check and the
# reset synchronizers' loads.
# Run from the project root.
# Two lanes run side by side: the simulations, and the layout with its checks.
set -u -o pipefail

out=build/ci
mkdir -p "$out"

step() {
  local name=$1
  shift
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name" >> "$out/$name.result"
  else
    echo "FAIL $name" >> "$out/$name.result"
  fi
}

# Simulation lane: unit benches, then bench, coverage and mutants at every level
simulation_lane() {
  step unit env UNIT_JOBS=2 make unit
  for level in bsar_top bsar_slice bsar_ingress; do
    step "bench-$level" signoff run "signoff/${level}.toml" --only lock,design,bench,coverage,mutants -j 6 \
      --out "build/signoff/${level}.bench"
  done
}

# Layout lane: the slice through placement, equivalence, early runs, floorplan, read path and reset load checks
layout_lane() {
  step place-bsar_slice make place-bsar_slice
  step equiv-bsar_slice make equiv-bsar_slice
  step equiv-bad-input bash tests/cases/equiv_bad_gate.sh
  step synth-bsar_ingress make synth-bsar_ingress
  step synth-bsar_top make synth-bsar_top
  step reset-loads-bsar_top python3 scripts/check_reset_loads.py build/bsar_top/synth/bsar_top.v
  step reset-loads-bad-input bash tests/cases/reset_loads_bad.sh build/bsar_top/synth/bsar_top.v
  step early-bsar_slice signoff run signoff/bsar_slice.toml --early build/bsar_slice/placed.def -j 4 \
    --out build/signoff/bsar_slice.early
  step early-bsar_ingress signoff run signoff/bsar_ingress.toml --early build/bsar_ingress/synth/bsar_ingress.v -j 4 \
    --out build/signoff/bsar_ingress.early
  step early-bsar_top signoff run signoff/bsar_top.toml --early build/bsar_top/synth/bsar_top.v -j 4 \
    --out build/signoff/bsar_top.early
  step floorplan-bsar_slice env BSAR_LEVEL=bsar_slice BSAR_DEF=build/bsar_slice/placed.def \
    openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
  step floorplan-bad-input bash tests/cases/check_floorplan_bad.sh build/bsar_slice/placed.def
  step read-path-bsar_slice make --no-print-directory read-path-check CHECK_LEVELS=bsar_slice \
    CHECKS_DIR="$PWD/$out/checks"
  step read-path-bad-input bash tests/cases/read_path_bad.sh "$out/checks/netlists/bsar_slice.v"
}

rm -f "$out"/*.result
simulation_lane &
simulation=$!
layout_lane &
layout=$!
wait "$simulation" "$layout"

passed=0
failed=0
for result in "$out"/*.result; do
  name=$(basename "$result" .result)
  if grep -q '^PASS' "$result"; then
    passed=$((passed + 1))
    echo "PASS $name"
    tail -n 2 "$out/$name.log"
  else
    failed=$((failed + 1))
    echo "FAIL $name"
    tail -n 40 "$out/$name.log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
