# Floorplan and scan targets of one placed level, run in openroad:
#   BSAR_LEVEL=bsar_slice BSAR_DEF=build/bsar_slice/placed.def openroad -exit scripts/check_floorplan.tcl
# The top also reads the partitions' abstracts: BSAR_VIEWS, a path with @ for the partition's name
# (default build/@/views/@.lef).

set passed 0
set failed 0

proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc flow_setting {files name} {
  set value ""
  foreach file $files {
    set stream [open $file]
    set text [read $stream]
    close $stream
    foreach {whole found} [regexp -all -inline -line "^\\s*export\\s+$name\\s*\\??=\\s*(\\S+)" $text] {
      set value $found
    }
  }
  if {$value eq ""} {
    error "$name is not set in $files"
  }
  return $value
}

proc overlap {a b} {
  return [expr {[$a xMax] > [$b xMin] && [$a xMin] < [$b xMax] && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]}]
}

proc micron {value} {
  global units
  return [expr {double($value) / $units}]
}

# Inputs
set level $::env(BSAR_LEVEL)
set def_file $::env(BSAR_DEF)
set platform $::env(FLOW_HOME)/platforms/asap7/lef
set settings [list flow/common/platform.mk flow/$level/config.mk]
foreach file [list $def_file {*}$settings] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
set partitions {bsar_ingress bsar_slice}

read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
  read_lef $platform/$memory.lef
}
if {$level eq "bsar_top"} {
  foreach partition $partitions {
    set view build/$partition/views/$partition.lef
    if {[info exists ::env(BSAR_VIEWS)]} {
      set view [string map [list @ $partition] $::env(BSAR_VIEWS)]
    }
    read_lef $view
  }
}
read_def $def_file

set block [ord::get_db_block]
set units [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]

# Instances by kind
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
    lappend cells $inst
  }
}

# Outline at RTL freeze
# Each partition's outline comes from its frozen cell and macro area at 52% utilization, 518 rows
# tall (sign-off runs R2 and R3). Rows and sites may move the area by half a percent, so an outline
# drawn denser or looser than that fails. The placed utilization is reported beside it.
set frozen_areas {bsar_slice {6393 5618} bsar_ingress {2372 2224}}
if {$level ne "bsar_top"} {
  lassign [dict get $frozen_areas $level] frozen_cells frozen_macros
  set frozen_area [expr {($frozen_cells + $frozen_macros) / 0.52}]
  set die_width [micron [$die dx]]
  set die_height [micron [$die dy]]
  set die_area [expr {$die_width * $die_height}]
  set cell_area 0.0
  foreach inst [concat $cells $macros] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
  }
  set core_area [expr {[micron [$core dx]] * [micron [$core dy]]}]
  set utilization [expr {100.0 * $cell_area / $core_area}]
  set deviation [expr {100.0 * ($die_area - $frozen_area) / $frozen_area}]
  verdict outline [expr {abs($deviation) <= 0.5 && abs($die_height - 139.86) < 0.001}] \
    [format "%.3f x %.3f um, %.0f um2 against %.0f um2 at RTL freeze (%+.2f%%, accepted 0.5%%, 139.86 um tall); placed utilization %.1f%%" \
      $die_width $die_height $die_area $frozen_area $deviation $utilization]
}

# Macros inside the core and apart
set overlaps {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend overlaps "[$inst getName] outside the core"
  }
  foreach other $macros {
    if {[$other getName] > [$inst getName] && [overlap $box [$other getBBox]]} {
      lappend overlaps "[$inst getName] on [$other getName]"
    }
  }
}
verdict macros_apart [expr {[llength $overlaps] == 0}] "[llength $macros] macros; [join [lrange $overlaps 0 4] {, }]"

# Keep-outs
# Rows stop short of every memory, which leaves room for its hold buffers. A partition at the top
# takes no cell of the top over it.
set halo_x [expr {round([flow_setting $settings MACRO_ROWS_HALO_X] * $units)}]
set halo_y [expr {round([flow_setting $settings MACRO_ROWS_HALO_Y] * $units)}]
verdict keepout_setting [expr {$halo_x >= 2 * $units && $halo_y >= 2 * $units}] \
  "memory keep-out [micron $halo_x] x [micron $halo_y] um (at least 2 um)"
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set margin_x $halo_x
  set margin_y $halo_y
  if {[[$inst getMaster] getName] in $partitions} {
    set margin_x 0
    set margin_y 0
  }
  set xlo [expr {[$box xMin] - $margin_x}]
  set ylo [expr {[$box yMin] - $margin_y}]
  set xhi [expr {[$box xMax] + $margin_x}]
  set yhi [expr {[$box yMax] + $margin_y}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $xlo && [$cell_box xMin] < $xhi && [$cell_box yMax] > $ylo && [$cell_box yMin] < $yhi} {
      lappend intruders "[$cell getName] at [$inst getName]"
    }
  }
}
verdict keepout [expr {[llength $intruders] == 0}] "[llength $intruders] cells inside a keep-out [join [lrange $intruders 0 4] {, }]"

# Pin sides
# Each pattern gives the edge of the ports that it matches, first match first. Ports that no
# pattern names (the clock) may go anywhere.
switch $level {
  bsar_slice {
    set sides {
      {^fwdo_} west
      {^fwd_(valid|head|data)} east
      {^(grant|block)_} south
      {^(cfg_|rel_|fwd_credit|bist_|scan_|test_mode|core_rst_n|slice_id)} north
    }
  }
  bsar_ingress {
    set sides {
      {^cell_} north
      {^fwd_west_} west
      {^fwd_east_} east
      {^(fwd_credit|rel_|cfg_|bist_|scan_|test_mode|core_rst_n)} north
    }
  }
  bsar_top {
    set sides {
      {^(cell_|credit_)} north
      {^(grant|block)[0-3]_} south
      {^(ring_|core_clk|core_rst_n|scan_|test_mode|bist_)} west
    }
  }
  default {
    error "unknown level $level"
  }
}

proc edge_of {box} {
  global die
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [list \
    [expr {$x - [$die xMin]}] west \
    [expr {[$die xMax] - $x}] east \
    [expr {$y - [$die yMin]}] south \
    [expr {[$die yMax] - $y}] north]
  return [lindex [lsort -real -stride 2 -index 0 $gaps] 1]
}

set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name has no pin"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set edge [edge_of $box]
  incr pin_count
  foreach {pattern wanted} $sides {
    if {[regexp $pattern $name]} {
      if {$edge ne $wanted} {
        lappend misplaced "$name on $edge, not $wanted"
      }
      break
    }
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] "$pin_count pins; [join [lrange $misplaced 0 4] {, }]"

# Top pins over their partition
# Cells and credits enter over the ingress, and each slice's grants and blocks under its quarter.
# A pin may stand over the neighbouring channel, up to 12 um beyond its partition.
if {$level eq "bsar_top"} {
  set strays {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set owner ""
    if {[regexp {^(cell_|credit_)} $name]} {
      set owner u_ingress
    } elseif {[regexp {^(grant|block)([0-3])_} $name whole kind slice]} {
      set owner u_slice$slice
    }
    if {$owner eq ""} {
      continue
    }
    set inst [$block findInst $owner]
    if {$inst eq "NULL"} {
      lappend strays "no instance $owner"
      continue
    }
    set span [$inst getBBox]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set reach [expr {12 * $units}]
    if {[$box xMin] < [$span xMin] - $reach || [$box xMax] > [$span xMax] + $reach} {
      lappend strays "$name outside $owner"
    }
  }
  verdict pins_over_partitions [expr {[llength $strays] == 0}] "[join [lrange $strays 0 4] {, }]"
}

# Macro orientation
# Memory pins lie on one side edge. In the slice the four memories pair off, each pair with its
# pins facing a shared logic column, and in the ingress the register files stand in two columns
# that face each other. Every memory keeps at least 5 um free in front of its pins for the pin
# escape and hold buffers. At the top, slices 2 and 3 are mirrored.
proc pin_side {inst} {
  set xlo 1e12
  set xhi -1e12
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set xlo [expr {min($xlo, [$box xMin])}]
    set xhi [expr {max($xhi, [$box xMax])}]
  }
  set body [$inst getBBox]
  if {$xhi - [$body xMin] < [$body xMax] - $xlo} {
    return west
  }
  return east
}

# Free width in front of a memory's pin edge, up to the next macro or the die edge
proc room {inst} {
  global die macros
  set box [$inst getBBox]
  set side [pin_side $inst]
  set free [expr {$side eq "east" ? [$die xMax] - [$box xMax] : [$box xMin] - [$die xMin]}]
  foreach other $macros {
    set near [$other getBBox]
    if {$other eq $inst || [$near yMax] <= [$box yMin] || [$near yMin] >= [$box yMax]} {
      continue
    }
    if {$side eq "east" && [$near xMin] >= [$box xMax]} {
      set free [expr {min($free, [$near xMin] - [$box xMax])}]
    } elseif {$side eq "west" && [$near xMax] <= [$box xMin]} {
      set free [expr {min($free, [$box xMin] - [$near xMax])}]
    }
  }
  return $free
}

proc macros_of {name} {
  global macros
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found $inst
    }
  }
  return $found
}

proc by_x {insts} {
  return [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts]
}

set wrong {}
switch $level {
  bsar_slice {
    set banks [by_x [macros_of fakeram_256x128]]
    if {[llength $banks] != 4} {
      lappend wrong "[llength $banks] slice banks, not 4"
    }
    foreach {left right} $banks {
      if {[pin_side $left] ne "east" || [pin_side $right] ne "west"} {
        lappend wrong "[$left getName] and [$right getName] do not face each other"
      }
    }
  }
  bsar_ingress {
    set files [macros_of fakeregfile_64x64]
    if {[llength $files] != 8} {
      lappend wrong "[llength $files] register files, not 8"
    }
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    foreach inst $files {
      set box [$inst getBBox]
      set wanted [expr {([$box xMin] + [$box xMax]) / 2 < $middle ? "east" : "west"}]
      if {[pin_side $inst] ne $wanted} {
        lappend wrong "[$inst getName] pins face [pin_side $inst], not $wanted"
      }
    }
  }
  bsar_top {
    foreach {name wanted} {u_slice0 R0 u_slice1 R0 u_ingress R0 u_slice2 MY u_slice3 MY} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend wrong "no instance $name"
      } elseif {[$inst getOrient] ne $wanted} {
        lappend wrong "$name is [$inst getOrient], not $wanted"
      }
    }
  }
}
foreach inst $macros {
  if {$level ne "bsar_top" && [room $inst] < 5 * $units} {
    lappend wrong "[$inst getName] has [micron [room $inst]] um before its pins"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend wrong "[$inst getName] is turned ([$inst getOrient])"
  }
}
verdict macro_orientation [expr {[llength $wrong] == 0}] "[join [lrange $wrong 0 4] {, }]"

# Channels at the top
# The west and north channels and those between partitions are at most 12 um wide, and the
# partitions stand at most 6 um above the south edge, where the shim pins and their buffers are.
if {$level eq "bsar_top"} {
  set order [by_x [lmap name {u_slice0 u_slice1 u_ingress u_slice2 u_slice3} {$block findInst $name}]]
  set widths {}
  set first [[lindex $order 0] getBBox]
  lappend widths west [micron [expr {[$first xMin] - [$die xMin]}]]
  foreach left [lrange $order 0 end-1] right [lrange $order 1 end] {
    lappend widths "[$left getName]-[$right getName]" [micron [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
  }
  lappend widths east [micron [expr {[$die xMax] - [[lindex $order end] getBBox] xMax]}]]
  set top_edge 0
  set bottom_edge [$die yMax]
  foreach inst $order {
    set top_edge [expr {max($top_edge, [[$inst getBBox] yMax])}]
    set bottom_edge [expr {min($bottom_edge, [[$inst getBBox] yMin])}]
  }
  lappend widths north [micron [expr {[$die yMax] - $top_edge}]]
  set wide {}
  foreach {channel width} $widths {
    if {$width > 12.0 || $width < 0.0} {
      lappend wide "$channel [format %.2f $width] um"
    }
  }
  verdict channels [expr {[llength $wide] == 0}] "[join [lmap {c w} $widths {format "%s %.2f" $c $w}] {, }]; too wide: [join $wide {, }]"
  verdict south_edge [expr {$bottom_edge - [$die yMin] <= [ord::microns_to_dbu 6.0]}] \
    "partitions start [micron [expr {$bottom_edge - [$die yMin]}]] um above the south edge (at most 6)"
}

# Routing layers
# Partitions route up to M6 and end their grid in M6 straps. The top routes up to M7 and carries
# its mesh on M8 and M9.
set signal_top [expr {$level eq "bsar_top" ? "M7" : "M6"}]
set supply_top [expr {$level eq "bsar_top" ? "M9" : "M6"}]
set tech [ord::get_db_tech]
set signal_number [[$tech findLayer $signal_top] getRoutingLevel]
set setting [flow_setting $settings MAX_ROUTING_LAYER]
verdict routing_setting [expr {$setting eq $signal_top}] "MAX_ROUTING_LAYER $setting (wanted $signal_top)"
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $signal_number} {
        lappend high "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict pin_layers [expr {[llength $high] == 0}] "pins up to $signal_top; [join [lrange $high 0 4] {, }]"
set supply_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        dict set supply_layers [$layer getName] [$layer getRoutingLevel]
      }
    }
  }
}
set highest ""
set highest_level 0
dict for {name number} $supply_layers {
  if {$number > $highest_level} {
    set highest $name
    set highest_level $number
  }
}
verdict supply_layers [expr {$highest eq $supply_top}] "grid ends on $highest (wanted $supply_top)"

# Scan chains
# Every chain runs from a scan_in port to the scan_out port of the same index through at most
# 300 scan flops of one clock, and every scan flop of the level lies on a chain. A chain may pass
# through buffers and inverters. At the top only the top's own chains are traced, and one that
# runs into a partition breaks there.
proc is_scan_flop {inst} {
  return [regexp {^SDF[HL]} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && [regexp {^(BUF|INV|HB)} [$master getName]]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The scan inputs and scan outputs reached from a net, through repeaters.
proc scan_sinks {net} {
  set found {}
  set todo [list $net]
  set depth 0
  while {[llength $todo] > 0 && $depth < 8} {
    set next {}
    foreach current $todo {
      if {$current eq "NULL"} {
        continue
      }
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[is_repeater $inst]} {
          lappend next [output_net $inst]
        }
      }
    }
    set todo $next
    incr depth
  }
  return $found
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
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
      return "undriven"
    }
    set source [$driver findITerm CLK]
    if {$source eq "NULL"} {
      set source [$driver findITerm A]
    }
    if {$source eq "NULL"} {
      return "[$driver getName]"
    }
    set net [$source getNet]
  }
  return "unknown"
}

set on_chain [dict create]
set chain_faults {}
set chains 0
set longest 0
set chain_group [expr {$level eq "bsar_top" ? "_top" : ""}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp "^scan_in${chain_group}\\\[(\\d+)\\\]\$" $name whole index]} {
    continue
  }
  set end "scan_out${chain_group}\[$index\]"
  incr chains
  set length 0
  set clocks {}
  set sinks [scan_sinks [$bterm getNet]]
  while {1} {
    set flops [lsearch -all -inline -index 0 $sinks flop]
    set ports [lsearch -all -inline -index 0 $sinks port]
    if {[llength $flops] == 1 && [llength $ports] == 0} {
      set flop [lindex $flops 0 1]
      if {[dict exists $on_chain [$flop getName]]} {
        lappend chain_faults "$name loops at [$flop getName]"
        break
      }
      dict set on_chain [$flop getName] $name
      incr length
      dict set clocks [clock_root $flop] 1
      set sinks [scan_sinks [output_net $flop]]
    } elseif {[llength $flops] == 0 && [llength $ports] == 1} {
      if {[lindex $ports 0 1] ne $end} {
        lappend chain_faults "$name ends at [lindex $ports 0 1]"
      }
      break
    } else {
      lappend chain_faults "$name breaks after $length flops ([llength $flops] scan inputs and [llength $ports] ports follow)"
      break
    }
  }
  set longest [expr {max($longest, $length)}]
  if {$length > 300} {
    lappend chain_faults "$name holds $length flops"
  }
  if {[dict size $clocks] > 1} {
    lappend chain_faults "$name mixes [join [dict keys $clocks] { and }]"
  }
}
set loose 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && ![dict exists $on_chain [$inst getName]]} {
    incr loose
  }
}
verdict scan_chains [expr {$chains > 0 && [llength $chain_faults] == 0 && $loose == 0}] \
  "$chains chains, [dict size $on_chain] flops, longest $longest (at most 300), $loose scan flops on no chain; [join [lrange $chain_faults 0 4] {, }]"

puts "floorplan check of $level: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
