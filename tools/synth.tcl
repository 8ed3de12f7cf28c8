# Synthesis of one level with gatesyn, run as: gatesyn tools/synth.tcl
# The level is given by the environment (set in tools/tools.mk): BSAR_TOP, BSAR_RTL, BSAR_SDC,
# BSAR_SDC_DIR, BSAR_BLACKBOXES, BSAR_OUT and BSAR_THREADS.

set top $::env(BSAR_TOP)
set out $::env(BSAR_OUT)
file mkdir $out
set_thread_count $::env(BSAR_THREADS)

# Slow corner, LVT and RVT first
# The first library sets the units (ps, fF). SLVT comes last and is priced as larger than its
# twins, so that it is taken only on paths that need it.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  foreach group {INVBUF_ SIMPLE_ AO_ OA_} date {220122 211120 211120 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}${vt}VT_SS_nldm_${date}.lib.gz
  }
}

# Macros last
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# Cells without a scan twin
# Every flop must be swappable for a scan flop after the floorplan (DFFHQN to SDFH, DFFLQN to SDFL).
# The one exception is the flop with asynchronous clear, which only the reset synchronizers use
# and which stays out of the chains. Scan flops come only from the swap, and clock gates only
# from the wrapper's ICGx1.
set_dont_use {
  DFFHQx4_* DFFLQx4_* DHLx* DLLx*
  SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
  *x1p*_ASAP7_* *xp*_ASAP7_*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Registers stay as written
# Every register of the RTL keeps its name and polarity, so that the scan chains, the equivalence
# check and the reset check see the same flops as the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set rtl_files $::env(BSAR_RTL)
set boxes [string trim $::env(BSAR_BLACKBOXES)]
if {$boxes eq ""} {
  read_rtl -top $top {*}$rtl_files
} else {
  set box_args {}
  foreach box $boxes {
    lappend box_args -blackbox $box
  }
  read_rtl -top $top {*}$box_args {*}$rtl_files
}

# Hierarchy
# The macro wrappers stay as modules, so that their collar and read register can be found by
# instance path in the layout scripts and the macro margin report.
set_keep_hierarchy bsar_sram_* bsar_rf_*
link_design $top

# Constraints
read_sdc -read_dir $::env(BSAR_SDC_DIR) $::env(BSAR_SDC)

# Clock gates
# An enable that is constant in a level would let the gate go, so every gate is held.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

synthesize -effort medium -stages $out/stages

# Results
report_results
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_register_record $out/registers.tsv
write_netlist $out/$top.v
