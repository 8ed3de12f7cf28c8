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

# Centre of the VDD strap on M5 nearest to x that crosses the cell row at y (dbu)
# Straps over a memory and its halo reach no rails of that row, so they are left out.
proc row_strap {x y} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {$y >= [$area yMin] && $y < [$area yMax]} {
      lappend rows $area
    }
  }
  set best ""
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || $y < [$box yMin] || $y > [$box yMax]} {
        continue
      }
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      foreach area $rows {
        if {$centre >= [$area xMin] && $centre <= [$area xMax]
            && ($best eq "" || abs($centre - $x) < abs($best - $x))} {
          set best $centre
        }
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 552 "no VDD strap on M5 crosses the row at [ord::dbu_to_microns $y] um"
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
  set buffer_x [expr {[row_strap $pin_x $pin_y] - [[$buffer getMaster] getWidth] / 2}]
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

# Port buffers that no repair may take out (flow/common/cts_pre.tcl)
foreach name $::kept_port_buffers {
  set_dont_touch [get_cells [regsub -all {([][])} $name {\\\1}]]
}
puts "Ports: [llength $::kept_port_buffers] port buffers kept from the repairs"

# Partition clocks against the top's registers
# The tree builder balances a partition by its model's clock tree paths, and left the slices'
# registers from 29 ps early to 78 ps late against the top's in different runs. Their outputs
# then missed hold at the shim ports, whose nets no buffer can reach. The top's layout therefore
# reads models whose tree paths are 100 ps longer (TREE_VIEWS in flow.mk), so that every partition
# comes early, and here each partition's clock pin gets buffers until its port registers' mean
# arrival (from the partition's own final clock report) lies nearest to the mean of the top's
# registers at both corners. A partition that is late all the same moves up its branch first.
proc scene_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[scan [string range $text [string first "(core_clk ^) r " $text] end] "(core_clk ^) r %f:%f" early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc top_register_mean {scene} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock [get_clocks core_clk] -edge_triggered -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set arrival [scene_arrival $pin $scene]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# Mean insertion from a partition's clock pin to its registers, at the slew that the pin sees
# (the partition's views hold the table, flow/common/views.tcl)
proc partition_register_mean {inst corner} {
  set part [[$inst getMaster] getName]
  set path $::env(BSAR_BUILD)/$part/views/${part}_${corner}_clock.txt
  set points {}
  set stream [open $path]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*([0-9.]+)\s+([0-9.]+)\s*$} $line -> slew mean]} {
      lappend points [list $slew $mean]
    }
  }
  close $stream
  if {[llength $points] < 2} {
    utl::error FLW 553 "no clock insertion table in $path"
  }
  with_output_to_variable text {report_slews -scene $corner [get_pins "[$inst getName]/core_clk"]}
  if {![regexp {\^ [0-9.]+:([0-9.]+)} $text -> slew]} {
    utl::error FLW 554 "no slew at [$inst getName]/core_clk: $text"
  }
  set points [lsort -real -index 0 $points]
  lassign [lindex $points 0] low_slew low_mean
  if {$slew <= $low_slew} {
    return $low_mean
  }
  # Linear between the points, and from the last two beyond the last
  foreach point [lrange $points 1 end] {
    lassign $point high_slew high_mean
    if {$slew <= $high_slew} {
      break
    }
    lassign $point low_slew low_mean
  }
  if {$slew > $high_slew} {
    lassign [lindex $points end-1] low_slew low_mean
  }
  return [expr {$low_mean + ($high_mean - $low_mean) * ($slew - $low_slew) / ($high_slew - $low_slew)}]
}

proc partition_errors {inst corners top_mean {aim {}}} {
  set part [[$inst getMaster] getName]
  set pin_name "[$inst getName]/core_clk"
  return [lmap corner $corners {
    set offset [expr {[dict exists $aim $corner] ? [dict get $aim $corner] : 0.0}]
    expr {[scene_arrival $pin_name $corner] + [partition_register_mean $inst $corner] - [dict get $top_mean $corner]
          - $offset}
  }]
}

# Whether a net reaches a port of the level directly or through one buffer
proc port_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      foreach other [[$iterm getInst] getITerms] {
        set other_net [$other getNet]
        if {$other_net ne "NULL" && $other_net ne $net && [$other_net getSigType] eq "SIGNAL" && [llength [$other_net getBTerms]] > 0} {
          return 1
        }
      }
    }
  }
  return 0
}

# Worst setup slack (SS) of a partition's inputs fed from the level's ports and of the ports that
# its outputs drive; "" for a side without such paths
proc port_setup {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![port_net $net]} {
      continue
    }
    set name [regsub -all {([][])} "[$inst getName]/[[$iterm getMTerm] getName]" {\\\1}]
    set slack [get_property [get_pins $name] slack_max]
    if {[$iterm isOutputSignal]} {
      lappend outputs $slack
    } else {
      lappend inputs $slack
    }
  }
  return [list [expr {[llength $inputs] ? [tcl::mathfunc::min {*}$inputs] : ""}] \
               [expr {[llength $outputs] ? [tcl::mathfunc::min {*}$outputs] : ""}]]
}

# Worst hold slack of a partition's inputs and of its outputs on the port nets that no repair may
# touch; "" for a side without such nets
proc port_hold {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isDoNotTouch] || [llength [$net getBTerms]] == 0} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach bterm [$net getBTerms] {
        lappend outputs [get_property [get_ports [regsub -all {([][])} [$bterm getName] {\\\1}]] slack_min]
      }
    } else {
      lappend inputs [get_property [get_pins [regsub -all {([][])} "[$inst getName]/[[$iterm getMTerm] getName]" {\\\1}]] slack_min]
    }
  }
  return [list [expr {[llength $inputs] ? [tcl::mathfunc::min {*}$inputs] : ""}] \
               [expr {[llength $outputs] ? [tcl::mathfunc::min {*}$outputs] : ""}]]
}

proc worst_error {errors} {
  return [tcl::mathfunc::max {*}[lmap error $errors {expr {abs($error)}}]]
}

proc add_clock_buffer {inst cell} {
  set pin [$inst findITerm core_clk]
  lassign [$pin getAvgXY] found x y
  set buffer [insert_buffer -buffer_cell $cell -load_pins [list "[$inst getName]/core_clk"] \
    -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 2.5}]] \
    -buffer_name clkbuf_partition -net_name clknet_partition]
  set buffer [[ord::get_db_block] findInst [get_full_name $buffer]]
  [[$buffer findITerm Y] getNet] setSigType CLOCK
  estimate_parasitics -placement
  return $buffer
}

proc remove_clock_buffer {inst buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  [$buffer findITerm A] disconnect
  [$buffer findITerm Y] disconnect
  [$inst findITerm core_clk] connect $input
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  estimate_parasitics -placement
}

# Takes a partition's clock pin one buffer up its branch, onto the net that feeds its driver, and
# returns what undo_advance needs; "" where the driver is no buffer.
proc advance_clock {inst} {
  set pin [$inst findITerm core_clk]
  set net [$pin getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    return ""
  }
  $pin disconnect
  $pin connect [[$driver findITerm A] getNet]
  estimate_parasitics -placement
  return [list $driver $net]
}

proc undo_advance {inst step} {
  set pin [$inst findITerm core_clk]
  $pin disconnect
  $pin connect [lindex $step 1]
  estimate_parasitics -placement
}

set partitions [lmap inst [$block getInsts] {
  expr {[string match bsar_* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
if {[llength $partitions] > 0} {
  # The aim takes the clock arrivals from the placement's estimate, which prices the tree's wires,
  # mostly M6 at double spacing, by the platform's layer values. After routing the top's registers
  # then came 42 ps earlier at SS and the partitions' pins 26 ps, which left the partitions 4 to
  # 17 ps late against the top in flat timing (layout T27). Priced by the extraction rules (the
  # router's hook) the estimate came within 2 to 9 ps of the routed arrivals at the pins.
  if {[info exists ::env(BSAR_ESTIMATE_HOOK)] && $::env(BSAR_ESTIMATE_HOOK) ne ""} {
    source $::env(BSAR_ESTIMATE_HOOK)
    estimate_parasitics -placement
  }
  set corners {slow fast}
  set top_mean [dict create]
  foreach corner $corners {
    dict set top_mean $corner [top_register_mean $corner]
  }
  foreach inst $partitions {
    set errors [partition_errors $inst $corners $top_mean]

    # Aim: the registers' mean, moved so that the hold slacks of the untouchable port paths come out
    # even (inputs lose what outputs gain), or at least 10 ps where only one side has such paths.
    # The derate on the two long clock paths takes some 25 ps from each side at the fast corner.
    lassign [port_hold $inst] input_slack output_slack
    set shift 0.0
    if {$input_slack ne "" && $output_slack ne ""} {
      set shift [expr {($input_slack - $output_slack) / 2.0}]
    } elseif {$input_slack ne ""} {
      set shift [expr {min(0.0, $input_slack - 10.0)}]
    } elseif {$output_slack ne ""} {
      set shift [expr {max(0.0, 10.0 - $output_slack)}]
    }
    set ratio [expr {[dict get $top_mean slow] / [dict get $top_mean fast]}]
    if {$input_slack eq "" && $output_slack eq ""} {
      # No untouchable port paths: the registers' mean goes to the top's. Kept where the tree left
      # them, the slices stood 59 to 88 ps early and their grants missed setup by 147 ps at global
      # route (run T9). Aimed to even out the setup of their port paths instead, they stood some
      # 100 ps late at SS; the top's own timing met (+18.3 ps, run T16), but flat timing, whose
      # port budgets count from the mean of all registers and so mostly from the slices' own,
      # missed setup by 54.9 ps and hold by 36.7 ps. At the top's mean the grants missed setup by
      # 6.0 ps (run T17), with hold repairable and the blocks far ahead, so a partition with paths
      # from and to the top's ports stands BSAR_PARTITION_LATE_PS later at SS (in proportion at FF),
      # which moves flat timing's mean by about as much.
      set aim [dict create fast 0.0 slow 0.0]
      lassign [port_setup $inst] setup_in setup_out
      puts [format "Partition clock: %s port setup in %s, out %s ps at SS before the aim" [$inst getName] $setup_in $setup_out]
      if {$setup_in ne "" && $setup_out ne "" && $setup_in < $setup_out} {
        set late $::env(BSAR_PARTITION_LATE_PS)
        set aim [dict create slow $late fast [expr {$late / $ratio}]]
      }
    } else {
      set aim [dict create fast [expr {[lindex $errors 1] + $shift}] slow [expr {[lindex $errors 0] + $shift * $ratio}]]
    }
    puts [format "Partition clock: %s port hold in %s, out %s ps; aim %+.1f ps (slow) %+.1f ps (fast) from the registers' mean" \
      [$inst getName] $input_slack $output_slack [dict get $aim slow] [dict get $aim fast]]
    set errors [partition_errors $inst $corners $top_mean $aim]

    # A partition that is late at both corners moves up its branch while that helps
    set advanced 0
    while {[tcl::mathfunc::min {*}$errors] > 0} {
      set step [advance_clock $inst]
      if {$step eq ""} {
        break
      }
      set trial [partition_errors $inst $corners $top_mean $aim]
      if {[worst_error $trial] >= [worst_error $errors]} {
        undo_advance $inst $step
        break
      }
      set errors $trial
      incr advanced
      # The driver that fed only this pin goes
      lassign $step driver old_net
      if {[llength [$old_net getITerms]] == 1} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
      }
    }

    set added {}
    # Buffers go in one stage at a time, the size that leaves the smaller worst corner, while the
    # partition is early at some corner and a stage still helps.
    while {[tcl::mathfunc::min {*}$errors] < 0 && [llength $added] < 6} {
      set best ""
      foreach cell {BUFx16f_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4_ASAP7_75t_R} {
        set buffer [add_clock_buffer $inst $cell]
        set trial [partition_errors $inst $corners $top_mean $aim]
        remove_clock_buffer $inst $buffer
        if {$best eq "" || [worst_error $trial] < [worst_error $best_errors]} {
          set best $cell
          set best_errors $trial
        }
      }
      if {[worst_error $best_errors] >= [worst_error $errors]} {
        break
      }
      set last [add_clock_buffer $inst $best]
      lappend added [[$last getMaster] getName]
      set errors [partition_errors $inst $corners $top_mean $aim]
    }

    # The stage next to the pin then takes the size, among finer steps, that leaves the registers
    # nearest the aim. With the four sizes above alone, slices 2 and 3 of run T3 ended 8.4 ps early
    # at FF, which left their block outputs 3.5 ps of hold against 19.6 at their grants.
    if {[llength $added] > 0} {
      set db [ord::get_db]
      set best_cell [[$last getMaster] getName]
      foreach cell {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx5_ASAP7_75t_R
                    BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R} {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} {
          continue
        }
        $last swapMaster $master
        estimate_parasitics -placement
        set trial [partition_errors $inst $corners $top_mean $aim]
        if {[worst_error $trial] < [worst_error $errors]} {
          set best_cell $cell
          set errors $trial
        }
      }
      $last swapMaster [$db findMaster $best_cell]
      estimate_parasitics -placement
      set errors [partition_errors $inst $corners $top_mean $aim]
      lset added end $best_cell
    }
    puts [format "Partition clock: %s %d stages up, behind %s, registers %s ps from the aim" [$inst getName] \
      $advanced [expr {[llength $added] ? [join $added " and "] : "no buffer"}] \
      [join [lmap corner $corners error $errors {format "%s %+.1f" $corner $error}] ", "]]
  }
}

# At the top, the models read here are the tree views, whose clock paths are 100 ps long, so that a
# hold repair here pads every path into a partition for a clock that comes 100 ps later than it
# does. Layout T20 kept such buffers: 42 ps of them at FF on cell_data[244], which the final views
# left with 59.2 ps of hold slack, cost 109 ps of setup at SS, and flat timing missed by 21.8 ps
# there. The top repairs setup here and hold after routing, on the real views
# (flow/common/route_repair.tcl).
if {[llength $partitions] > 0} {
  repair_timing_helper -setup
} else {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  puts [format "Slack in %s: setup %.1f ps, hold %.1f ps" $scene \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
