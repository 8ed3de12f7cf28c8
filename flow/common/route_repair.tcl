# Timing repair of a routed level with partitions, in a session of its own (BSAR_DB in and out)
# In the detailed-route stage's own session the router's repair stopped with an internal error
# (LPN-0009, an index out of bounds in its parasitic estimate) at the top in three runs alike, while
# the same repair on the same database in a fresh session ran through. This session also reads
# the partitions' timing models as written, where the stage before read the copies whose clock
# tree paths were lengthened for the tree builder, so that the repair sees the partitions' ports
# as sign-off does.

set level $::env(BSAR_LEVEL)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow fast
foreach corner {slow fast} kit_corner {SS FF} {
  set files {}
  foreach vt {R L SL} {
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${kit_corner}_nldm_220123.lib
    foreach group {INVBUF_ SIMPLE_ AO_ OA_} date {220122 211120 211120 211120} {
      lappend files $lib_dir/asap7sc7p5t_${group}${vt}VT_${kit_corner}_nldm_${date}.lib.gz
    }
  }
  foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
    lappend files $lib_dir/$macro.lib
  }
  foreach part {bsar_slice bsar_ingress} {
    lappend files $::env(BSAR_BUILD)/$part/views/${part}_${corner}.lib
  }
  foreach file $files {
    read_liberty -corner $corner $file
  }
  # modes.tcl defines each mode's scenes from these lists
  set ::env([string toupper $corner]_LIB_FILES) $files
}

read_db $::env(BSAR_DB)
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/setRC.tcl
source $::env(BSAR_FLOW)/common/modes.tcl

repair_routed_timing -setup_margin $::env(BSAR_SETUP_MARGIN) -hold_margin $::env(BSAR_HOLD_MARGIN) \
  -extract_args [list -for_timing -ext_model_file $platform/rcx_patterns.rules]

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  puts [format "Repaired slack in %s: setup %.1f ps, hold %.1f ps" $scene \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
set faults [check_wiring]
puts "Wiring faults after the repair: $faults"
write_db $::env(BSAR_DB)
