# Timing repair of a routed level with partitions, one corner a session (BSAR_CORNER slow or fast),
# or both corners at once (both), on the database BSAR_DB, which it writes back; BSAR_SKIP_HOLD=1
# repairs setup alone.
# Inside the detailed-route stage the router's repair stopped with an internal error (LPN-0009, an
# index out of bounds in its parasitic estimate) in three runs of the top, while the same repair
# on the same database in a fresh session ran through. Here the session also reads the
# partitions' timing models as written (the flow's stages read copies whose clock tree paths were
# lengthened for the tree builder), and one corner only, as sign-off does: port budgets count from
# the registers' mean clock arrival, and with both corners loaded the reference register of that
# mean was another one, so that a repair that ended 16 ps above the budget of the credit outputs
# left them 7 ps below it in the one-corner timing (run T5).

set corner $::env(BSAR_CORNER)
set corners [expr {$corner eq "both" ? {slow fast} : [list $corner]}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners {*}$corners
foreach one $corners {
  set kit_corner [dict get {slow SS fast FF} $one]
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
    lappend files $::env(BSAR_BUILD)/$part/views/${part}_${one}.lib
  }
  foreach file $files {
    read_liberty -corner $one $file
  }
  dict set lib_files $one $files
}

read_db $::env(BSAR_DB)
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/setRC.tcl

# The modes of the layout's timing (as in modes.tcl), at these corners
set ::clock_tree_built 1
set_mode func
source $::env(BSAR_FLOW_SDC)
set_propagated_clock [all_clocks]
foreach mode {bist shift} {
  read_sdc -mode $mode $::env(BSAR_CONSTRAINTS)/$mode.sdc
  foreach one $corners {
    define_scene ${mode}_$one -mode $mode -liberty [dict get $lib_files $one]
  }
}
set_mode func

set options [list -setup_margin $::env(BSAR_SETUP_MARGIN) -hold_margin $::env(BSAR_HOLD_MARGIN) \
  -extract_args [list -for_timing -ext_model_file $platform/rcx_patterns.rules]]
if {[info exists ::env(BSAR_SKIP_HOLD)] && $::env(BSAR_SKIP_HOLD)} {
  lappend options -skip_hold
}
repair_routed_timing {*}$options

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  puts [format "Repaired slack in %s: setup %.1f ps, hold %.1f ps" $scene \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
set faults [check_wiring]
puts "Wiring faults after the repair: $faults"
if {$faults > 0} {
  utl::error FLW 561 "$faults wiring faults after the repair"
}
write_db $::env(BSAR_DB)
