# Early views of a placed partition for the top's floorplan, placement and early checks: a LEF
# abstract and a timing model with ideal clocks, one corner a session (BSAR_CORNER)

set part $::env(BSAR_LEVEL)
set views $::env(BSAR_VIEWS)
set corner $::env(BSAR_CORNER)
file mkdir $views

read_db $::env(BSAR_RESULTS)/3_place.odb
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$part.lef
}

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
read_sdc $::env(BSAR_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# The top drives these ports itself, so the partition's own driving cells are taken off the
# model; left on, every arc would carry that cell's delay once more.
set_drive 0 [all_inputs]
write_timing_model -library_name ${part}_${corner} $views/${part}_${corner}.lib
