# Timing of a level after the clock tree or in its final layout, in one mode (BSAR_MODE, whose
# constraints are BSAR_MODE_SDC) and one corner (BSAR_CORNER) a session, against the built tree

set level $::env(BSAR_LEVEL)
set stage $::env(BSAR_STAGE)
set corner $::env(BSAR_CORNER)
set mode $::env(BSAR_MODE)
set reports $::env(BSAR_REPORTS)
file mkdir $reports

set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {R L SL} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${kit_corner}_nldm_220123.lib
  foreach group {INVBUF_ SIMPLE_ AO_ OA_} date {220122 211120 211120 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}${vt}VT_${kit_corner}_nldm_${date}.lib.gz
  }
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}
if {$level eq "bsar_top"} {
  foreach part {bsar_slice bsar_ingress} {
    read_liberty $::env(BSAR_BUILD)/$part/views/${part}_${corner}.lib
  }
}

set database [dict get {cts 4_cts.odb grt 5_1_grt.odb final 6_final.odb} $stage]
read_db $::env(BSAR_RESULTS)/$database

# Parasitics
# After the tree the wires are estimated, with clock wires on M5, after global route from the
# routes. The final layout is extracted.
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/setRC.tcl
if {$stage eq "final"} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} elseif {$stage eq "grt"} {
  # By the platform's layer values the top's clock wires, mostly on M6 at double spacing, read 27%
  # above their extracted capacitance, so its registers came 170 ps late and the partitions' clock
  # pins 110 ps, and the port paths into the partitions lost 60 to 80 ps (layout T22). The router's
  # hook prices the routes by the extraction rules instead, after the layer values above.
  if {[info exists ::env(BSAR_ESTIMATE_HOOK)] && $::env(BSAR_ESTIMATE_HOOK) ne ""} {
    source $::env(BSAR_ESTIMATE_HOOK)
  }
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set ::clock_tree_built 1
read_sdc $::env(BSAR_MODE_SDC)
set_propagated_clock [all_clocks]

# Setup, hold and limits
set prefix $reports/${stage}_${mode}_${corner}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} \
  -digits 1 > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 1 > ${prefix}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt

set summary [open ${prefix}_summary.txt w]
puts $summary "level $level"
puts $summary "stage $stage"
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $summary [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
close $summary

# Clock tree
set clock_report ${prefix}_clock.rpt
source $::env(BSAR_FLOW)/common/clock_report.tcl

puts [exec cat ${prefix}_summary.txt]
