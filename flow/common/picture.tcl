# Picture of a placed level, from its DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
if {$::env(BSAR_LEVEL) eq "bsar_top"} {
  foreach part {bsar_slice bsar_ingress} {
    read_lef $::env(BSAR_BUILD)/$part/views/$part.lef
  }
}
read_def $::env(BSAR_DEF)

# Markers, such as the congestion report of the global route
if {[info exists ::env(BSAR_MARKERS)] && $::env(BSAR_MARKERS) ne ""} {
  gui::load_drc $::env(BSAR_MARKERS)
}

# Cells, macros and pins at 0.1 um a pixel; the supply grid would hide the placement
save_image -resolution 0.1 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(BSAR_IMAGE)
