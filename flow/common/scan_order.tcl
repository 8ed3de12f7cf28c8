# Scan chains in clock order, once the tree stands
# Within each chain the flops are grouped by the leaf net that clocks them, and the groups run from
# the latest clock to the earliest, keeping the order by location inside each group. A shift from
# a later to an earlier clock has hold to spare, so few hold buffers are needed on the scan inputs,
# and setup at the shift clock does not mind. Sourced after the tree with the constraints read.

set block [ord::get_db_block]
set record_path $::env(BSAR_BUILD)/$::env(DESIGN_NAME)/scan_chains.txt

# Arrivals are read in the first scene, the slow corner of the functional mode
set ::arrival_scene [[lindex [sta::scenes] 0] name]

proc leaf_arrival {pin clock_name} {
  if {[catch {with_output_to_variable text {report_arrival -scene $::arrival_scene -digits 3 $pin}} message]} {
    utl::error FLW 563 "no clock arrival at [get_full_name $pin]: $message"
  }
  set head "($clock_name ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    utl::error FLW 561 "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Chains as stitched by location
set record [open $record_path]
set chains {}
while {[gets $record line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)} $line -> index in_port out_port clock count]} {
    lappend chains [list $index $in_port $out_port $clock {}]
  } elseif {[string trim $line] ne ""} {
    set last [lindex $chains end]
    lset last 4 [concat [lindex $last 4] [list [string trim $line]]]
    lset chains end $last
  }
}
close $record
if {[llength $chains] == 0} {
  utl::error FLW 564 "no chains in $record_path"
}

set record [open $record_path.new w]
set moved 0
foreach chain $chains {
  lassign $chain index in_port out_port clock names
  set flops [lmap name $names {$block findInst $name}]
  set in_buffer [$block findInst scan_in_buffer_$index]
  set out_buffer [$block findInst scan_out_buffer_$index]
  if {$in_buffer eq "NULL" || $out_buffer eq "NULL"} {
    utl::error FLW 562 "the pin buffers of chain $index are gone"
  }
  set feed [[$in_buffer findITerm Y] getNet]

  # Groups by leaf net, latest first
  set groups [dict create]
  set arrivals [dict create]
  foreach flop $flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {![dict exists $arrivals $leaf]} {
      dict set arrivals $leaf [leaf_arrival [get_pins [$flop getName]/CLK] $clock]
    }
    dict lappend groups $leaf $flop
  }
  set order {}
  set ranked [lmap leaf [dict keys $groups] {list [dict get $arrivals $leaf] $leaf}]
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    lappend order {*}[dict get $groups [lindex $entry 1]]
  }
  if {[llength $order] > 1 && [string match *meta_q* [[lindex $order end] getName]]} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }

  # Stitch again
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $feed
    set feed [[$flop findITerm QN] getNet]
  }
  set buffer_input [$out_buffer findITerm A]
  $buffer_input disconnect
  $buffer_input connect $feed

  if {$order ne $flops} {
    incr moved
  }
  puts $record "chain $index $in_port $out_port $clock [llength $order]"
  foreach flop $order {
    puts $record "  [$flop getName]"
  }
}
close $record
file rename -force $record_path.new $record_path
puts "Scan order: $moved of [llength $chains] chains put in clock order"
