# Insertion delay and skew of each clock tree, at the registers, at the macros and at the
# registers on port paths. Sourced by a timing session with the clocks propagated; writes
# $clock_report. Arrivals are taken midway between the early and late readings, as the port
# budgets count them.

proc clock_arrival {pin clock_name} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set head "($clock_name ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc spread {values} {
  set count [llength $values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  return [list $count $low $mean $high]
}

set out [open $clock_report w]
puts $out [format "%-12s %-34s %7s %9s %9s %9s %9s" clock group pins min_ps mean_ps max_ps spread_ps]

# Ports that carry data, whose registers the port budgets count from
# The scan enable and test mode reach every flop but are static outside shift, so they are left out.
set clock_ports {scan_en test_mode}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}

foreach clock [all_clocks] {
  if {[get_property $clock is_virtual]} {
    continue
  }
  set name [get_name $clock]
  set period [get_property $clock period]

  # Register clock pins, without clock gates and macros
  set registers [dict create]
  set macros [dict create]
  set slowest_edge 0.0
  set slowest_pin ""
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set arrival [clock_arrival $pin $name]
    if {$arrival eq ""} {
      continue
    }
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {![$master isBlock] && ![string match ICG* [$master getName]]} {
      dict set registers [get_full_name $cell] $arrival
      set slew [get_property $pin slew_max]
      if {$slew > $slowest_edge} {
        set slowest_edge $slew
        set slowest_pin [get_full_name $pin]
      }
    }
  }
  if {[dict size $registers] == 0} {
    puts $out [format "%-12s %-34s %7d" $name registers 0]
    continue
  }
  lassign [spread [dict values $registers]] count low mean high
  puts $out [format "%-12s %-34s %7d %9.1f %9.1f %9.1f %9.1f" $name registers $count $low $mean $high [expr {$high - $low}]]
  puts $out [format "%-12s %-34s %7s %9.1f ps slew at %s" $name "largest clock slew" "" $slowest_edge $slowest_pin]

  # Latest and earliest registers
  set ranked [lsort -real -index 1 [lmap {cell arrival} $registers {list $cell $arrival}]]
  foreach entry [concat [lrange $ranked 0 2] [lrange $ranked end-4 end]] {
    lassign $entry cell arrival
    puts $out [format "%-12s %-34s %7d %9.1f %9s %9s %+9.1f" $name $cell 1 $arrival "" "" [expr {$arrival - $mean}]]
  }

  # Registers on port paths, against the mean of all registers
  set port_registers [dict create]
  if {[llength $data_inputs] > 0} {
    foreach instance [get_fanout -from $data_inputs -endpoints_only -only_cells -flat] {
      set cell [get_full_name $instance]
      if {[dict exists $registers $cell]} {
        dict set port_registers $cell [dict get $registers $cell]
      }
    }
  }
  foreach instance [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat] {
    set cell [get_full_name $instance]
    if {[dict exists $registers $cell]} {
      dict set port_registers $cell [dict get $registers $cell]
    }
  }
  if {[dict size $port_registers] > 0} {
    lassign [spread [dict values $port_registers]] port_count port_low port_mean port_high
    puts $out [format "%-12s %-34s %7d %9.1f %9.1f %9.1f %9.1f" $name "registers on port paths" $port_count \
      $port_low $port_mean $port_high [expr {$port_high - $port_low}]]
    set farthest [expr {max($port_high - $mean, $mean - $port_low)}]
    puts $out [format "%-12s %-34s %7s %9.1f ps from the mean (%.1f%% of %.0f ps)" $name "" "" $farthest \
      [expr {100.0 * $farthest / $period}] $period]
  }

  # Macros and partitions, each against the mean of the registers
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[string match -nocase *clk* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set arrival [clock_arrival $pin $name]
        if {$arrival ne ""} {
          dict set macros [get_full_name $pin] $arrival
        }
      }
    }
  }
  dict for {pin arrival} $macros {
    puts $out [format "%-12s %-34s %7d %9.1f %9s %9s %+9.1f" $name $pin 1 $arrival "" "" [expr {$arrival - $mean}]]
  }
}
close $out
puts [exec cat $clock_report]
