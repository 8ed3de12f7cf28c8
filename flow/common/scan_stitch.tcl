# Scan chains stitched by location after global placement
# The scan flops of each clock are sorted along a Hilbert curve over the die and cut into chains
# of equal length, so that each chain covers one compact patch. The chain count comes from the
# sizing package. Each chain gets a buffer at its scan_in and scan_out pins, and the tie cell that
# held scan_out low is removed. The chain order goes to build/LEVEL/scan_chains.txt.

set db [ord::get_db]
set block [ord::get_db_block]
set design $::env(DESIGN_NAME)
set max_length 300

# Level settings
switch $design {
  bsar_slice   {set count_name SLICE_CHAINS;   set in_port scan_in;     set out_port scan_out}
  bsar_ingress {set count_name INGRESS_CHAINS; set in_port scan_in;     set out_port scan_out}
  bsar_top     {set count_name TOP_CHAINS;     set in_port scan_in_top; set out_port scan_out_top}
  default      {utl::error FLW 541 "no scan settings for $design"}
}

set package [open $::env(BSAR_ROOT)/rtl/bsar_pkg.sv]
set package_text [read $package]
close $package
if {![regexp "localparam int $count_name = (\[0-9\]+);" $package_text -> chain_count]} {
  utl::error FLW 542 "$count_name not found in the sizing package"
}

# Clock port behind a clock pin, through gates, buffers and inverters
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

proc hilbert_index {size x y} {
  set index 0
  for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set right [expr {($x & $step) > 0}]
    set up [expr {($y & $step) > 0}]
    set index [expr {$index + $step * $step * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Scan flops by clock, with their place on the curve
set die [$block getDieArea]
set scale [expr {double(max([$die dx], [$die dy]))}]
set grid 4096
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    utl::error FLW 543 "scan flop [$inst getName] has no clock port"
  }
  lassign [$inst getLocation] x y
  set column [expr {min($grid - 1, int(($x - [$die xMin]) / $scale * $grid))}]
  set row [expr {min($grid - 1, int(($y - [$die yMin]) / $scale * $grid))}]
  dict lappend flops $clock [list [hilbert_index $grid $column $row] [$inst getName] $inst]
}
set total 0
dict for {clock members} $flops {
  incr total [llength $members]
}
if {$total == 0} {
  utl::error FLW 544 "no scan flops in $design"
}

# Chains for each clock, in proportion to its flops, at least one each
set clocks [lsort [dict keys $flops]]
set shares [dict create]
set given 0
foreach clock $clocks {
  set share [expr {max(1, int(floor(double($chain_count) * [llength [dict get $flops $clock]] / $total)))}]
  dict set shares $clock $share
  incr given $share
}
while {$given < $chain_count} {
  set longest ""
  foreach clock $clocks {
    set length [expr {double([llength [dict get $flops $clock]]) / [dict get $shares $clock]}]
    if {$longest eq "" || $length > $longest_length} {
      set longest $clock
      set longest_length $length
    }
  }
  dict incr shares $longest
  incr given
}
if {$given > $chain_count} {
  utl::error FLW 545 "$given clocks need a chain each, but $count_name is $chain_count"
}

# Cut each clock's curve into its chains
set chains {}
foreach clock $clocks {
  set ordered [lsort -integer -index 0 [lsort -dictionary -index 1 [dict get $flops $clock]]]
  set share [dict get $shares $clock]
  set size [llength $ordered]
  for {set part 0} {$part < $share} {incr part} {
    set first [expr {$part * $size / $share}]
    set last [expr {($part + 1) * $size / $share - 1}]
    set members [lmap entry [lrange $ordered $first $last] {lindex $entry 2}]
    if {[llength $members] > $max_length} {
      utl::error FLW 546 "a chain of $clock would hold [llength $members] flops, over $max_length"
    }
    # A chain must not end on the first stage of a synchronizer, so that stage swaps with the one
    # before it.
    if {[llength $members] > 1 && [string match *meta_q* [[lindex $members end] getName]]} {
      set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }
    lappend chains [list $clock $members]
  }
}

# Pin buffers
proc new_buffer {name x y} {
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc pin_location {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

# Stitching
set record_path $::env(BSAR_BUILD)/$design/scan_chains.txt
file mkdir [file dirname $record_path]
set record [open $record_path w]
set index 0
foreach chain $chains {
  lassign $chain clock members
  set in_bterm [$block findBTerm "$in_port\[$index\]"]
  set out_bterm [$block findBTerm "$out_port\[$index\]"]
  if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
    utl::error FLW 547 "no pins $in_port\[$index\] and $out_port\[$index\]"
  }

  # Scan in, through a buffer at the pin
  lassign [pin_location $in_bterm] x y
  set buffer [new_buffer scan_in_buffer_$index $x $y]
  set feed [odb::dbNet_create $block scan_in_chain_$index]
  [$buffer findITerm A] connect [port_net $in_bterm]
  [$buffer findITerm Y] connect $feed
  foreach flop $members {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $feed
    set feed [[$flop findITerm QN] getNet]
  }

  # Scan out: the tie cell goes, a buffer at the pin takes the last flop
  set old_net [$out_bterm getNet]
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      set inst [$iterm getInst]
      if {![string match TIE* [[$inst getMaster] getName]]} {
        utl::error FLW 548 "[$out_bterm getName] is driven by [$inst getName], not by a tie cell"
      }
      odb::dbInst_destroy $inst
    }
    $out_bterm disconnect
    odb::dbNet_destroy $old_net
  }
  set out_net [odb::dbNet_create $block [$out_bterm getName]]
  $out_bterm connect $out_net
  lassign [pin_location $out_bterm] x y
  set buffer [new_buffer scan_out_buffer_$index $x $y]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $out_net

  puts $record "chain $index [$in_bterm getName] [$out_bterm getName] $clock [llength $members]"
  foreach flop $members {
    puts $record "  [$flop getName]"
  }
  incr index
}
close $record

# Supplies of the new buffers
global_connect

set lengths [lmap chain $chains {llength [lindex $chain 1]}]
puts "Scan stitch: $total flops in [llength $chains] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
dict for {clock share} $shares {
  puts "Scan stitch: $clock has $share chains"
}
