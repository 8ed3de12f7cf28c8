#!/usr/bin/env bash
# Four-state reset check of the top from an unknown start, on the RTL or with netlists in place of
# RTL modules: reset_four_state.sh [FILE...]. A FILE.v is a gate-level netlist, a FILE.sv an RTL
# copy, and each replaces the RTL file of every module it defines. Run from the project root.
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${RESET_CHECK_BUILD:-$root/build/checks/reset_four_state}
sim=$root/tools/unit-sim
rm -rf "$work"
mkdir -p "$work"
[ -x "$sim" ] || { echo "FAIL reset_four_state: simulator launcher $sim not found"; exit 1; }

# Replaced modules
replaced=" "
netlists=0
for file in "$@"; do
  [ -r "$file" ] || { echo "FAIL reset_four_state: cannot read $file"; exit 1; }
  modules=$(sed -n 's/^ *module *\\\?\([A-Za-z0-9_$]*\).*/\1/p' "$file")
  [ -n "$modules" ] || { echo "FAIL reset_four_state: no module in $file"; exit 1; }
  replaced="$replaced$(echo $modules) "
  case $file in *.v) netlists=$((netlists + 1)) ;; esac
done

# Sources
list=$work/files.f
echo "$root/rtl/bsar_pkg.sv" > "$list"
for file in "$root"/rtl/*.sv; do
  module=$(basename "$file" .sv)
  [ "$module" = bsar_pkg ] && continue
  case $replaced in *" $module "*) continue ;; esac
  echo "$file" >> "$list"
done
for file in "$@"; do
  realpath "$file" >> "$list"
done

# Models
# A netlist takes the kit's cell models, which exist for RVT only, so the LVT and SLVT twins are
# renamed copies. The kit's clock-gate model then replaces the team's own.
ls "$root"/tb/models/fakeram*.v "$root"/tb/models/fakeregfile*.v >> "$list"
options=()
if [ "$netlists" -gt 0 ]; then
  cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
  for model in "$cells"/asap7sc7p5t_*_RVT_TT_*.v; do
    [ -r "$model" ] || { echo "FAIL reset_four_state: no cell models in $cells"; exit 1; }
    echo "$model" >> "$list"
    for vt in L SL; do
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model" > "$work/${vt}_$(basename "$model")"
      echo "$work/${vt}_$(basename "$model")" >> "$list"
    done
  done
  options+=(-nospecify)
else
  echo "$root/tb/models/ICGx1_ASAP7_75t_R.v" >> "$list"
fi
echo "$root/tb/reset_check_tb.sv" >> "$list"

# Simulation
timeout 1800 "$sim" "$list" reset_check_tb "$work/sim.log" "${options[@]}"
status=$?
grep '^RESET_CHECK' "$work/sim.log"
if [ "$status" -eq 0 ] && grep -q '^RESET_CHECK PASS' "$work/sim.log"; then
  echo "PASS reset_four_state"
  exit 0
fi
tail -n 20 "$work/sim.log" | grep -v '^RESET_CHECK'
echo "FAIL reset_four_state (simulator exit $status)"
exit 1
