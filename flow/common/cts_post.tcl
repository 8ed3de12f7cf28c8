# After the clock tree

set block [ord::get_db_block]

# Leaf nets of a tree: nets below the root through buffers and an even number of inverters that
# reach register clock pins directly
proc tree_leaves {root} {
  set leaves {}
  set queue [list [list $root 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inverted ^ [string match *INV* $master]}]]
        }
      } elseif {[string match SDF* $master] || [string match DFF* $master]} {
        incr registers
      }
    }
    if {$registers > 0 && !$inverted} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Memory clock pins on the nearest leaf of the register tree
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set root [$block findNet $net_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf [tree_leaves $root] {
    set driver [net_driver $leaf]
    if {$driver eq ""} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set best $root
    utl::warn FLW 551 "$inst_name/$pin_name has no register tree below $net_name and goes back on its root"
  }
  $iterm connect $best
  puts [format "Clock tree: %s/%s on %s, %.1f um from its driver" $inst_name $pin_name [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}

# Port budgets against the tree, in every mode
source $::env(BSAR_FLOW)/common/modes.tcl
estimate_parasitics -placement

source $::env(BSAR_FLOW)/common/scan_order.tcl
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  puts [format "Slack in %s: setup %.1f ps, hold %.1f ps" $scene \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
