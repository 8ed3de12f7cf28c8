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

# Centres of the VDD straps on M5 that cross cell rows (dbu)
# Straps over a memory and its halo reach no rails, so they are left out.
proc row_straps {} {
  set block [ord::get_db_block]
  set centres {}
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
        continue
      }
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      foreach row [$block getRows] {
        set area [$row getBBox]
        if {$centre >= [$area xMin] && $centre <= [$area xMax]
            && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
          lappend centres $centre
          break
        }
      }
    }
  }
  return [lsort -integer -unique $centres]
}

proc nearest {values x} {
  set best ""
  foreach value $values {
    if {$best eq "" || abs($value - $x) < abs($best - $x)} {
      set best $value
    }
  }
  if {$best eq ""} {
    utl::error FLW 552 "no VDD strap on M5 crosses the rows"
  }
  return $best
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
set straps [row_straps]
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
  # A register file's two clock pins load 50 fF, which a BUFx5 leaf size drove with 120 ps of
  # slew and 70 ps late, so the buffer is at least a BUFx10.
  set master [$best getMaster]
  if {[regexp {^BUFx(\d+)} [$master getName] -> drive] && $drive < 10} {
    set master [[ord::get_db] findMaster BUFx10_ASAP7_75t_R]
  }
  set buffer [odb::dbInst_create $block $master clkbuf_memory_$index]
  # The buffer switches the memory's clock load every cycle. At the row end beside the macro it
  # sat on the rails' unfed stub, 3.7 um from the first M5 strap, and dropped 0.8% there, so it
  # stands under the nearest strap instead.
  set buffer_x [expr {[nearest $straps $pin_x] - [[$buffer getMaster] getWidth] / 2}]
  $buffer setLocation [expr {int($buffer_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  set clock_net [odb::dbNet_create $block clknet_memory_$index]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $clock_net
  foreach pin $pins {
    [$inst findITerm [lindex $pin 0]] connect $clock_net
  }
  puts [format "Clock tree: %s on clkbuf_memory_%d (%s), fed like %s %.1f um away" $inst_name $index \
    [$master getName] [$best getName] [ord::dbu_to_microns $best_distance]]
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
