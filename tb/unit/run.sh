#!/bin/sh
# Unit testbenches of the common modules, each on the project simulator and on Verilator.
# The project simulator is started through tools/unit-sim (FILELIST TOP LOG [PLUSARGS]).
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD:-$root/build/unit}
unit_sim=${UNIT_SIM:-$root/tools/unit-sim}
jobs=${UNIT_JOBS:-2}
failed=0

mkdir -p "$build"
if [ ! -x "$unit_sim" ]; then
  echo "FAIL: simulator launcher $unit_sim not found"
  exit 1
fi
if ! command -v verilator >/dev/null 2>&1; then
  echo "FAIL: verilator not found"
  exit 1
fi

models="$root/tb/models/fakeram_256x128.v
$root/tb/models/fakeram7_256x32.v
$root/tb/models/fakeregfile_64x64.v
$root/tb/models/ICGx1_ASAP7_75t_R.v"

write_list() {
  list=$1
  shift
  printf '%s\n' "$root/rtl/bsar_pkg.sv" > "$list"
  for file in "$@"; do
    printf '%s\n' "$file" >> "$list"
  done
  printf '%s\n' "$models" >> "$list"
}

# Expect status 0 (pass) or 1 (the bench must fail)
check() {
  name=$1
  want=$2
  status=$3
  if [ "$want" = pass ] && [ "$status" -eq 0 ]; then
    echo "PASS: $name"
  elif [ "$want" = fail ] && [ "$status" -ne 0 ]; then
    echo "PASS: $name (failed as intended)"
  else
    echo "FAIL: $name (exit $status)"
    failed=1
  fi
}

run_simulator() {
  name=$1
  want=$2
  list=$3
  top=$4
  shift 4
  "$unit_sim" "$list" "$top" "$build/$name.sim.log" "$@" >/dev/null 2>&1
  status=$?
  if [ "$want" = pass ] && ! grep -q "$top: PASS" "$build/$name.sim.log"; then
    status=1
  fi
  check "$name (simulator)" "$want" "$status"
}

run_verilator() {
  name=$1
  want=$2
  list=$3
  top=$4
  shift 4
  rm -rf "$build/$name.obj"
  if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --top-module "$top" -Mdir "$build/$name.obj" -f "$list" >"$build/$name.build.log" 2>&1; then
    check "$name (Verilator build)" pass 1
    return
  fi
  "$build/$name.obj/V$top" "$@" >"$build/$name.vlt.log" 2>&1
  status=$?
  if [ "$want" = pass ] && ! grep -q "$top: PASS" "$build/$name.vlt.log"; then
    status=1
  fi
  check "$name (Verilator)" "$want" "$status"
}

# BIST engine on all three wrapper shapes
write_list "$build/bist.f" \
  "$root/rtl/bsar_sram_256x128.sv" "$root/rtl/bsar_sram_256x32.sv" "$root/rtl/bsar_rf_64x64.sv" \
  "$root/rtl/bsar_bist_engine.sv" "$root/tb/unit/bist_engine_tb.sv"
run_simulator bist_engine pass "$build/bist.f" bist_engine_tb
run_verilator bist_engine pass "$build/bist.f" bist_engine_tb
run_simulator bist_engine_stuck fail "$build/bist.f" bist_engine_tb +fault_in_pass_run
run_verilator bist_engine_stuck fail "$build/bist.f" bist_engine_tb +fault_in_pass_run

# Register-chain node
write_list "$build/cfg.f" "$root/rtl/bsar_cfg_node.sv" "$root/tb/unit/cfg_node_tb.sv"
run_simulator cfg_node pass "$build/cfg.f" cfg_node_tb
run_verilator cfg_node pass "$build/cfg.f" cfg_node_tb

# Reset synchronizer, synchronizer, pipeline and clock gate
write_list "$build/common.f" \
  "$root/rtl/bsar_reset_sync.sv" "$root/rtl/bsar_sync.sv" "$root/rtl/bsar_pipe.sv" \
  "$root/rtl/bsar_clock_gate.sv" "$root/tb/unit/common_cells_tb.sv"
run_simulator common_cells pass "$build/common.f" common_cells_tb
run_verilator common_cells pass "$build/common.f" common_cells_tb

# The same bench on a node that never sets done
sed 's/(CFG_W.(1) << CFG_DONE)/CFG_W'"'"'(0)/' "$root/rtl/bsar_cfg_node.sv" > "$build/bsar_cfg_node_broken.sv"
if cmp -s "$root/rtl/bsar_cfg_node.sv" "$build/bsar_cfg_node_broken.sv"; then
  check "cfg_node mutant (not made)" pass 1
else
  write_list "$build/cfg_broken.f" "$build/bsar_cfg_node_broken.sv" "$root/tb/unit/cfg_node_tb.sv"
  run_simulator cfg_node_mutant fail "$build/cfg_broken.f" cfg_node_tb
fi

# Ring controller crossing
write_list "$build/ring.f" \
  "$root/rtl/bsar_sync.sv" "$root/rtl/bsar_reset_sync.sv" "$root/rtl/bsar_ring_ctrl.sv" \
  "$root/rtl/bsar_ring_ctrl_ring.sv" "$root/rtl/bsar_ring_ctrl_core.sv" "$root/tb/unit/ring_ctrl_tb.sv"
run_simulator ring_ctrl pass "$build/ring.f" ring_ctrl_tb
run_verilator ring_ctrl pass "$build/ring.f" ring_ctrl_tb

# Credit manager
write_list "$build/credit.f" "$root/rtl/bsar_credit_mgr.sv" "$root/tb/unit/credit_mgr_tb.sv"
run_simulator credit_mgr pass "$build/credit.f" credit_mgr_tb
run_verilator credit_mgr pass "$build/credit.f" credit_mgr_tb

# Top register node, BIST controller and initialization window
write_list "$build/top_control.f" \
  "$root/rtl/bsar_cfg_node.sv" "$root/rtl/bsar_sync.sv" "$root/rtl/bsar_top_regs.sv" \
  "$root/rtl/bsar_bist_ctrl.sv" "$root/rtl/bsar_top_init.sv" "$root/tb/unit/top_control_tb.sv"
run_simulator top_control pass "$build/top_control.f" top_control_tb
run_verilator top_control pass "$build/top_control.f" top_control_tb

# Partitions
partition_common="$root/rtl/bsar_clock_gate.sv $root/rtl/bsar_sync.sv $root/rtl/bsar_pipe.sv
$root/rtl/bsar_bist_engine.sv $root/rtl/bsar_cfg_node.sv"
write_list "$build/ingress.f" $partition_common "$root/rtl/bsar_sram_256x32.sv" "$root/rtl/bsar_rf_64x64.sv" \
  $(ls "$root"/rtl/bsar_ingress*.sv) "$root/tb/unit/ingress_tb.sv"
run_simulator ingress pass "$build/ingress.f" ingress_tb
write_list "$build/slice.f" $partition_common "$root/rtl/bsar_sram_256x128.sv" \
  $(ls "$root"/rtl/bsar_slice*.sv) "$root/tb/unit/slice_tb.sv"
run_simulator slice pass "$build/slice.f" slice_tb
write_list "$build/slice_dry.f" $partition_common "$root/rtl/bsar_sram_256x128.sv" \
  $(ls "$root"/rtl/bsar_slice*.sv) "$root/tb/unit/slice_dry_tb.sv"
run_simulator slice_dry pass "$build/slice_dry.f" slice_dry_tb
run_verilator slice_dry pass "$build/slice_dry.f" slice_dry_tb

if [ "$failed" -ne 0 ]; then
  echo "unit benches: FAIL"
  exit 1
fi
echo "unit benches: PASS"
