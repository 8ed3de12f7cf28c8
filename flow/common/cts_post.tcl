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

# Memory clock pins on the register tree
# Each memory gets a buffer of its own beside its clock pins, fed from the net that feeds the
# nearest leaf buffer, so that it is clocked one leaf stage down like the registers. Hung on the
# leaf net itself, the memories' pin load made that leaf 65 ps later than the rest at the ingress.
set memories [dict create]
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend memories $inst_name [list $pin_name $net_name]
}
set index 0
dict for {inst_name pins} $memories {
  set inst [$block findInst $inst_name]
  lassign [lindex $pins 0] pin_name net_name
  lassign [[$inst findITerm $pin_name] getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf [tree_leaves [$block findNet $net_name]] {
    set driver [net_driver $leaf]
    if {$driver eq ""} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [$driver getInst]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 551 "$inst_name has no register tree below $net_name"
  }
  set feed [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_memory_$index]
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  set clock_net [odb::dbNet_create $block clknet_memory_$index]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $clock_net
  foreach pin $pins {
    [$inst findITerm [lindex $pin 0]] connect $clock_net
  }
  puts [format "Clock tree: %s on clkbuf_memory_%d (%s), fed like %s %.1f um away" $inst_name $index \
    [[$best getMaster] getName] [$best getName] [ord::dbu_to_microns $best_distance]]
  incr index
}
global_connect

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
