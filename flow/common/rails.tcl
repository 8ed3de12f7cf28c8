# Rail feeds
# Rows stop short of each macro, and pdngen drops the core straps that come too near a macro's
# grid, so a row end can lie far from the nearest M5 strap. The M2 rail carries the current of the
# cells there alone, and at the ingress a clock buffer 5.4 um from the strap dropped 0.9%. Every
# row end must lie within BSAR_RAIL_REACH um of a VDD and a VSS strap that feeds its rails.

set block [ord::get_db_block]
set reach [ord::microns_to_dbu $::env(BSAR_RAIL_REACH)]
set strap_layer [[[ord::get_db] getTech] findLayer M5]

# Centres of the M5 straps of a net, with their extent in y
proc straps_of {net_name layer} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  return $straps
}

set die [$block getDieArea]
set worst 0
set worst_place ""
foreach net_name {VDD VSS} {
  set straps [straps_of $net_name $strap_layer]
  foreach row [$block getRows] {
    set area [$row getBBox]
    set feeds {}
    foreach strap $straps {
      lassign $strap x low high
      if {$x >= [$area xMin] && $x <= [$area xMax] && $low < [$area yMax] && $high > [$area yMin]} {
        lappend feeds $x
      }
    }
    if {[llength $feeds] == 0} {
      set stubs [list [$area dx]]
    } else {
      set stubs [list [expr {[tcl::mathfunc::min {*}$feeds] - [$area xMin]}] \
                      [expr {[$area xMax] - [tcl::mathfunc::max {*}$feeds]}]]
    }
    foreach stub $stubs {
      if {$stub > $worst} {
        set worst $stub
        set worst_place [format "%s of %s (%.3f to %.3f um at y %.3f um)" $net_name [$row getName] \
          [ord::dbu_to_microns [$area xMin]] [ord::dbu_to_microns [$area xMax]] [ord::dbu_to_microns [$area yMin]]]
      }
    }
  }
}
puts [format "Rails: longest stretch from a row end to its nearest M5 strap %.2f um, %s" \
  [ord::dbu_to_microns $worst] $worst_place]
if {$worst > $reach} {
  utl::error FLW 541 [format "a row end lies %.2f um from the nearest M5 strap, over %s um: %s" \
    [ord::dbu_to_microns $worst] $::env(BSAR_RAIL_REACH) $worst_place]
}

# Cells near long stubs
# Where BSAR_RAIL_CELL_REACH is set, no cell may stand farther than that from the nearest strap of
# either supply on its row: a hard placement blockage covers each row end up to that distance
# from its first feeds. In the slice's run R5 a leaf clock buffer 0.9 um from a row end, 5 um from
# the nearest VSS strap, dropped 0.82% on VSS with all rows within the 5.4 um reach above.
if {[info exists ::env(BSAR_RAIL_CELL_REACH)] && $::env(BSAR_RAIL_CELL_REACH) ne ""} {
  set cell_reach [ord::microns_to_dbu $::env(BSAR_RAIL_CELL_REACH)]
  set vdd_straps [straps_of VDD $strap_layer]
  set vss_straps [straps_of VSS $strap_layer]
  set blocked 0
  set blocked_area 0.0
  # Fixed cells (end caps and taps) by the bottom of their row
  set fixed_by_row [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend fixed_by_row [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  foreach row [$block getRows] {
    set area [$row getBBox]
    set firsts {}
    set lasts {}
    foreach straps [list $vdd_straps $vss_straps] {
      set feeds {}
      foreach strap $straps {
        lassign $strap x low high
        if {$x >= [$area xMin] && $x <= [$area xMax] && $low < [$area yMax] && $high > [$area yMin]} {
          lappend feeds $x
        }
      }
      if {[llength $feeds] == 0} {
        utl::error FLW 542 "[$row getName] has no strap of each supply to keep its cells near"
      }
      lappend firsts [tcl::mathfunc::min {*}$feeds]
      lappend lasts [tcl::mathfunc::max {*}$feeds]
    }
    set spans {}
    set west_end [expr {[tcl::mathfunc::max {*}$firsts] - $cell_reach}]
    if {$west_end > [$area xMin]} {
      lappend spans [list [$area xMin] $west_end]
    }
    set east_start [expr {[tcl::mathfunc::min {*}$lasts] + $cell_reach}]
    if {$east_start < [$area xMax]} {
      lappend spans [list $east_start [$area xMax]]
    }
    # The row's end caps and taps stay outside the blockages
    set fixed [lsort -integer -index 0 [expr {[dict exists $fixed_by_row [$area yMin]] ? [dict get $fixed_by_row [$area yMin]] : {}}]]
    foreach span $spans {
      lassign $span low high
      set pieces {}
      foreach cell $fixed {
        lassign $cell cell_low cell_high
        if {$cell_high <= $low || $cell_low >= $high} {
          continue
        }
        if {$cell_low > $low} {
          lappend pieces [list $low $cell_low]
        }
        set low [expr {max($low, $cell_high)}]
      }
      if {$high > $low} {
        lappend pieces [list $low $high]
      }
      foreach piece $pieces {
        lassign $piece low high
        odb::dbBlockage_create $block $low [$area yMin] $high [$area yMax]
        incr blocked
        set blocked_area [expr {$blocked_area + [ord::dbu_to_microns [expr {$high - $low}]] * [ord::dbu_to_microns [$area dy]]}]
      }
    }
  }
  puts [format "Rails: %d row ends blocked for cells farther than %s um from a strap, %.1f um2" \
    $blocked $::env(BSAR_RAIL_CELL_REACH) $blocked_area]
}
