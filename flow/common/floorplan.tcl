# Outline, rows and tracks of each level

set block [ord::get_db_block]
set design $::env(DESIGN_NAME)
set site_name $::env(PLACE_SITE)

set site ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site_name]
  if {$found ne "NULL"} {
    set site $found
    break
  }
}
if {$site eq ""} {
  utl::error FLW 501 "site $site_name not found"
}
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]

# Outline
# A partition has the outline that was set at RTL freeze. The top is as wide as its partitions
# and channels together, and as tall as a partition plus the north channel and the south margin.
if {$design eq "bsar_top"} {
  set slice_width 0.0
  set part_height 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "bsar_slice"} {
      set slice_width [ord::dbu_to_microns [$master getWidth]]
      set part_height [ord::dbu_to_microns [$master getHeight]]
    }
    if {[$master getName] eq "bsar_ingress"} {
      set ingress_width [ord::dbu_to_microns [$master getWidth]]
    }
  }
  set width [expr {$::env(BSAR_WEST_CHANNEL) + 4 * $slice_width + $ingress_width \
                   + 4 * $::env(BSAR_VERTICAL_CHANNEL) + $::env(BSAR_EAST_MARGIN)}]
  set height [expr {$::env(BSAR_NORTH_CHANNEL) + $part_height + $::env(BSAR_SOUTH_MARGIN)}]
} else {
  lassign $::env(BSAR_OUTLINE) width height
}

# Rows
# Whole rows and sites with no margin, so that the die is the core and nothing is lost to snapping.
set rows [expr {int(round($height / $row_height))}]
set sites [expr {int(round($width / $site_width))}]
initialize_floorplan -site $site_name -rows $rows -sites $sites -core_space 0
source $::env(MAKE_TRACKS)

set die [$block getDieArea]
puts [format "Outline of %s: %.3f x %.3f um, %d rows of %d sites" $design \
  [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] $rows $sites]
