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
