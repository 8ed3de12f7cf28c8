# Macro placement from the data flow
# Macros are found by their master and taken in the order of their instance names, which is the
# bank order of the RTL. Positions snap to the placement rows and sites.

set block [ord::get_db_block]
set design $::env(DESIGN_NAME)
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set row [lindex [$block getRows] 0]
set row_height [ord::dbu_to_microns [[$row getSite] getHeight]]
set site_width [ord::dbu_to_microns [[$row getSite] getWidth]]

# Instances of one master, by name
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc place {inst x y orientation} {
  global row_height site_width
  set x [snap $x $site_width]
  set y [snap $y $row_height]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  puts [format "Macro %s (%s) at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}

proc size_of {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

switch $design {
  bsar_slice {
    # Slice buffer: four banks in a row about mid height (lifted by BSAR_BANK_LIFT), as two facing pairs (MY, R0), each pair
    # around one logic column. The pin edges carry read data at their south end and the address
    # at their north end, so the read path lies south and the write path north. The free width
    # is split into the west margin (feedthrough), two logic columns, the gap between the
    # pairs and the east side, which takes the write path next to the ingress-facing edge.
    set banks [instances_of fakeram_256x128]
    if {[llength $banks] != 4} {
      utl::error FLW 521 "expected 4 slice-buffer macros, found [llength $banks]"
    }
    lassign [size_of [lindex $banks 0]] macro_width macro_height
    set free [expr {$die_width - 4 * $macro_width}]
    set west_margin [expr {0.14 * $free}]
    set column [expr {0.25 * $free}]
    set pair_gap [expr {2 * $::env(MACRO_ROWS_HALO_X) + 1.0}]
    set y [expr {($die_height - $macro_height) / 2 + $::env(BSAR_BANK_LIFT)}]

    set x $west_margin
    place [lindex $banks 0] $x $y MY
    set x [expr {$x + $macro_width + $column}]
    place [lindex $banks 1] $x $y R0
    set x [expr {$x + $macro_width + $pair_gap}]
    place [lindex $banks 2] $x $y MY
    set x [expr {$x + $macro_width + $column}]
    place [lindex $banks 3] $x $y R0
  }

  bsar_ingress {
    # Elastic buffer: two facing columns of four (MY in the west, R0 in the east) with the
    # forward registers between them. The queue map stands in the middle at the north edge,
    # next to the cell input registers.
    set banks [instances_of fakeregfile_64x64]
    set maps [instances_of fakeram7_256x32]
    if {[llength $banks] != 8 || [llength $maps] != 1} {
      utl::error FLW 522 "expected 8 elastic-buffer macros and 1 queue map"
    }
    lassign [size_of [lindex $banks 0]] bank_width bank_height
    set outer_margin $::env(BSAR_INGRESS_OUTER_MARGIN)
    # Columns and map stand flush with the north and south edges, which leaves no sliver of rows
    # that the grid or the taps could not reach.
    set gap [expr {($die_height - 4 * $bank_height) / 3}]
    set west_x $outer_margin
    set east_x [expr {$west_x + $::env(BSAR_INGRESS_COLUMN_PITCHES) * 5.4}]
    foreach level {0 1 2 3} {
      set y [expr {$level * ($bank_height + $gap)}]
      place [lindex $banks $level] $west_x $y MY
      place [lindex $banks [expr {$level + 4}]] $east_x $y R0
    }

    set map [lindex $maps 0]
    lassign [size_of $map] map_width map_height
    place $map [expr {($die_width - $map_width) / 2}] [expr {$die_height - $map_height}] R0
  }

  bsar_top {
    # Partitions west to east: slice 0, slice 1, ingress, slice 2 and slice 3, the last two
    # mirrored so that every slice has its forward input on the side of the ingress.
    set slices [lmap index {0 1 2 3} {$block findInst u_slice$index}]
    set ingress [$block findInst u_ingress]
    lassign [size_of [lindex $slices 0]] slice_width part_height
    lassign [size_of $ingress] ingress_width
    set channel $::env(BSAR_VERTICAL_CHANNEL)
    set y $::env(BSAR_SOUTH_MARGIN)

    set x $::env(BSAR_WEST_CHANNEL)
    foreach inst [list [lindex $slices 0] [lindex $slices 1]] {
      place $inst $x $y R0
      set x [expr {$x + $slice_width + $channel}]
    }
    place $ingress $x $y R0
    set x [expr {$x + $ingress_width + $channel}]
    foreach inst [list [lindex $slices 2] [lindex $slices 3]] {
      place $inst $x $y MY
      set x [expr {$x + $slice_width + $channel}]
    }
  }
}
