# Views of a routed partition for the top: a LEF abstract and a timing model of one corner a
# session (BSAR_CORNER), from the extracted layout with its clock tree

set part $::env(BSAR_LEVEL)
set views $::env(BSAR_VIEWS)
set corner $::env(BSAR_CORNER)
file mkdir $views

# One corner only, since a model written with several loaded takes the slow clock-to-output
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

read_db $::env(BSAR_RESULTS)/6_final.odb
# The routed partition fills every layer up to M6, so a layer blocked whole would cover its pins
# too (no access point for 2,489 pins at the top). The abstract keeps the real shapes within 1 um of
# the edge, where the top's wires reach the pins, and closes the rest. The shapes there are not
# grown: grown by the default factor they merged into one obstruction over the ingress's north pins,
# and the top found no access point for 11 of them (DRT-0073).
if {$corner eq "slow"} {
  write_abstract_lef -edge_detail 1.0 -bloat_factor 0 $views/$part.lef
}

set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# The constraints carry no input driving cells: the top drives these pins with its own cells, and
# a driver left in the model would add its delay to every arc once more.
set ::clock_tree_built 1
read_sdc $::env(BSAR_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name ${part}_${corner} $views/${part}_${corner}.lib
