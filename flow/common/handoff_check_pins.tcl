# Hand-off check of one pin order (BSAR_PINS, without its suffix), placed by a stand-in neighbour

set stem $::env(BSAR_PINS)
set work $::env(HANDOFF_WORK)
set name [file tail $stem]
file mkdir $work

# Pins of the CSV
set rows {}
set file [open $stem.csv]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string match "name,*" $line] || $line eq ""} {
    continue
  }
  lappend rows [split $line ","]
}
close $file
if {[llength $rows] == 0} {
  puts "FAIL pins $name: no pins in $stem.csv"
  exit 1
}

# The neighbour, with every port turned round
set buses {}
foreach row $rows {
  lassign $row pin direction
  set bus $pin
  set bit -1
  regexp {^(.*)\[(\d+)\]$} $pin -> bus bit
  set turned [dict get {input output output input} $direction]
  if {![dict exists $buses $bus] || $bit > [lindex [dict get $buses $bus] 1]} {
    dict set buses $bus [list $turned $bit]
  }
}
set verilog [open $work/$name.v w]
puts $verilog "module neighbour ("
set ports {}
dict for {bus info} $buses {
  lassign $info direction width
  lappend ports [expr {$width < 0 ? "  $direction $bus" : "  $direction \[$width:0\] $bus"}]
}
puts $verilog "[join $ports ",\n"]\n);\nendmodule"
close $verilog

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog $work/$name.v
link_design neighbour
if {![regexp {\(bsar_top, ([\d.]+) x} [exec head -3 $stem.csv] -> width]} {
  puts "FAIL pins $name: no outline of bsar_top in the header of $stem.csv"
  exit 1
}
initialize_floorplan -die_area "0 0 $width 40.5" -core_area "0 0 $width 40.5" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
source $stem.tcl

# Each pin against its row
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set failed 0
foreach row $rows {
  lassign $row pin direction side layer x y pin_width depth
  set bterm [$block findBTerm $pin]
  set bpins [expr {$bterm eq "NULL" ? {} : [$bterm getBPins]}]
  if {[llength $bpins] != 1} {
    puts "FAIL pins $name: $pin placed [llength $bpins] times"
    incr failed
    continue
  }
  set boxes [[lindex $bpins 0] getBoxes]
  set box [lindex $boxes 0]
  set want_x [expr {round($x * $dbu)}]
  set edge_y [expr {$side eq "north" ? [$die yMin] : [$die yMax]}]
  set problems {}
  if {[[$box getTechLayer] getName] ne $layer} {
    lappend problems "layer [[$box getTechLayer] getName]"
  }
  if {[$box xMin] + [$box xMax] != 2 * $want_x} {
    lappend problems "centre x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]"
  }
  if {[$box xMax] - [$box xMin] != round($pin_width * $dbu) || [$box yMax] - [$box yMin] != round($depth * $dbu)} {
    lappend problems "size [expr {([$box xMax] - [$box xMin]) / double($dbu)}] x [expr {([$box yMax] - [$box yMin]) / double($dbu)}]"
  }
  if {[$box yMin] != $edge_y && [$box yMax] != $edge_y} {
    lappend problems "not on the edge at y [expr {$edge_y / double($dbu)}]"
  }
  if {[llength $problems]} {
    incr failed
    if {$failed <= 10} {
      puts "FAIL pins $name: $pin [join $problems {, }]"
    }
  }
}
if {$failed} {
  puts "FAIL pins $name: $failed of [llength $rows] pins off their partners"
  exit 1
}
puts "PASS pins $name: the neighbour's [llength $rows] pins stand on their partners' tracks"
