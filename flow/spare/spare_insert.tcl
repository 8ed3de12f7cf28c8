# Spare clusters in the routed release 1.1 layout, every existing cell and wire held

# The session starts from the DEF: with the wiring held as special nets, a session read from the
# database stopped in the router.
source $::env(SCRIPTS_DIR)/load.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if {[env_var_exists_and_non_empty ADDITIONAL_LEFS]} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
read_def $::env(BSAR_SPARE_START)
source $::env(BSAR_SPARE_PLAN)

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]

# Cluster recipe
# Role, master and tie cell of each spare. The gates share tie0, and the flop has tie1 to itself, so
# that an ECO which claims the flop frees its tie net without touching the gates'.
set recipe {
  inv0 INVx1_ASAP7_75t_R tie0
  inv1 INVx1_ASAP7_75t_R tie0
  buf0 BUFx2_ASAP7_75t_R tie0
  nand0 NAND2x1_ASAP7_75t_R tie0
  nor0 NOR2x1_ASAP7_75t_R tie0
  aoi0 AOI22x1_ASAP7_75t_R tie0
  oai0 OAI22x1_ASAP7_75t_R tie0
  xor0 XOR2x1_ASAP7_75t_R tie0
  flop0 SDFHx1_ASAP7_75t_R tie1
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

# Frozen wiring as special nets
# The router then sees every wire of the release layout as a fixed shape, routes only the tie nets
# and finds the spares' pin access around the existing wires.
set shape [odb::new_dbShape]
set walker [odb::new_dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "Spare: $held routed nets held as fixed shapes"

# Fillers
# Each filler that no spare overlaps goes back in its place after the spares are legalized, and only
# the rest of its gap is filled anew, so that the fill elsewhere, and the partitions' abstracts along
# their edges, stay as they were.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [$inst getMaster] [$inst getOrient] {*}[$inst getLocation] \
      [[$inst getBBox] xMax] [[$inst getBBox] yMax]]
  }
}
remove_fillers

proc restore_fillers {} {
  set block [ord::get_db_block]
  set taken [dict create]
  foreach inst $::spares {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set restored 0
  foreach filler $::fillers {
    lassign $filler name master orient x y x_max y_max
    set free 1
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        lassign $span low high
        if {$x < $high && $low < $x_max} {
          set free 0
          break
        }
      }
    }
    if {$free} {
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr restored
    }
  }
  return $restored
}

# Cells at their cluster sites
set spares {}
set sites [dict create]
foreach cluster $spare_clusters {
  lassign $cluster name x y
  dict set sites $name [list $x $y]
  set origin_x [ord::microns_to_dbu $x]
  set origin_y [ord::microns_to_dbu $y]
  foreach tie {tie0 tie1} {
    set inst [odb::dbInst_create $block $tie_master spare_${name}_$tie]
    $inst setLocation $origin_x $origin_y
    $inst setPlacementStatus PLACED
    lappend spares $inst
  }
  foreach {role master_name tie} $recipe {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${name}_$role]
    $inst setLocation $origin_x $origin_y
    $inst setPlacementStatus PLACED
    lappend spares $inst
  }
}
puts "Spare: [llength $spare_clusters] clusters, [llength $spares] cells with their ties"

# Tie nets
# They are made after each legalization and taken out again before the next, since the legalizer
# otherwise pulls the spares towards the shortest tie wire, as far as 90 um from their sites.
proc connect_ties {} {
  set block [ord::get_db_block]
  foreach cluster $::spare_clusters {
    lassign $cluster name
    foreach tie {tie0 tie1} {
      set net [odb::dbNet_create $block spare_${name}_${tie}_net]
      [[$block findInst spare_${name}_$tie] findITerm L] connect $net
    }
    foreach {role master_name tie} $::recipe {
      set net [$block findNet spare_${name}_${tie}_net]
      foreach iterm [[$block findInst spare_${name}_$role] getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
    }
  }
}

proc disconnect_ties {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[string match spare_* [$net getName]]} {
      odb::dbNet_destroy $net
    }
  }
}

# Placement, fill and tie routing
# Every existing cell is locked. A band along the core edge is blocked too: the partition abstract
# keeps the real shapes within 1 um of the edge, and a spare or tie wire there would change the
# top's view of the partition. A spare whose pin the held wiring shuts in gets a blockage over its
# site, and the spares are placed and routed again.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_routing_layers -signal M2-M3

set core [$block getCoreArea]
set band [ord::microns_to_dbu $::env(BSAR_SPARE_EDGE_BAND)]
set spare_blockages {}
if {$band > 0} {
  set spare_blockages [list \
    [list [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $band}]] \
    [list [$core xMin] [expr {[$core yMax] - $band}] [$core xMax] [$core yMax]] \
    [list [$core xMin] [$core yMin] [expr {[$core xMin] + $band}] [$core yMax]] \
    [list [expr {[$core xMax] - $band}] [$core yMin] [$core xMax] [$core yMax]]]
}

# A tie wire on the track beside a clock wire would add its coupling to the clock's load, so the
# tracks next to every clock wire on M2 and M3 are blocked while the ties are routed.
set bloat [ord::microns_to_dbu $::env(BSAR_SPARE_CLOCK_SPACE)]
set clock_boxes {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [lsearch -exact {M2 M3} [[$box getTechLayer] getName]] >= 0} {
        lappend clock_boxes [list [$box getTechLayer] [expr {[$box xMin] - $bloat}] [expr {[$box yMin] - $bloat}] \
          [expr {[$box xMax] + $bloat}] [expr {[$box yMax] + $bloat}]]
      }
    }
  }
}

# Held metal near the sites
# A spare placed under a held M1 wire or via would short its pins, so those shapes are blocked for
# placement within reach of the cluster sites. The flop and the XOR gate have M2 of their own, and
# are placed first with the held M2 blocked as well.
set window 20.0
set near {}
foreach cluster $spare_clusters {
  lassign $cluster name x y
  for {set dx -1} {$dx <= 1} {incr dx} {
    for {set dy -1} {$dy <= 1} {incr dy} {
      dict set near [expr {int(floor($x / $window)) + $dx}],[expr {int(floor($y / $window)) + $dy}] 1
    }
  }
}
set m2_blockages {}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          continue
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      set key [expr {int(floor([ord::dbu_to_microns [$box xMin]] / $window))}],[expr {int(floor([ord::dbu_to_microns [$box yMin]] / $window))}]
      if {![dict exists $near $key]} {
        continue
      }
      if {"M1" in $layers} {
        lappend spare_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {"M2" in $layers} {
        lappend m2_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
puts "Spare: [llength $spare_blockages] held M1 and [llength $m2_blockages] held M2 shapes kept clear of the spares"

# Placement, routing and checks, until the ties route clean
# A spare that the router finds no way into, or that a violation names, gets a blockage over its
# site and is placed again.
proc nearest_spare {cluster x y} {
  set best ""
  set best_distance 1e12
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_${cluster}_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    if {$distance < $best_distance} {
      set best [$inst getName]
      set best_distance $distance
    }
  }
  return $best
}

set moved 0
for {set round 1} {1} {incr round} {
  source $::env(BSAR_FLOW)/common/rails.tcl
  foreach box $spare_blockages {
    odb::dbBlockage_create $block {*}$box
  }
  set m2 {}
  foreach box $m2_blockages {
    lappend m2 [odb::dbBlockage_create $block {*}$box]
  }
  foreach inst $spares {
    if {![regexp {_(flop|xor)0$} [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement -max_displacement $::env(BSAR_SPARE_DISPLACEMENT)
  foreach blockage $m2 {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $spares {
    $inst setPlacementStatus [expr {[regexp {_(flop|xor)0$} [$inst getName]] ? "LOCKED" : "PLACED"}]
  }
  detailed_placement -max_displacement $::env(BSAR_SPARE_DISPLACEMENT)
  foreach inst $spares {
    $inst setPlacementStatus PLACED
  }
  source $::env(BSAR_FLOW)/common/fill_pre.tcl
  set restored [restore_fillers]
  filler_placement -prefix FILLER_SPARE_ $::env(FILL_CELLS)
  global_connect
  connect_ties

  set keep_out {}
  foreach box $clock_boxes {
    lappend keep_out [odb::dbObstruction_create $block {*}$box]
  }
  global_route -congestion_report_file $::env(BSAR_SPARE_REPORTS)/ties_congestion.rpt
  utl::teeStringBegin
  set failed [catch {detailed_route -bottom_routing_layer M2 -top_routing_layer M3 \
    -output_drc $::env(BSAR_SPARE_REPORTS)/ties_route_drc.rpt -verbose 1} message]
  set route_log [utl::teeStringEnd]
  foreach obstruction $keep_out {
    odb::dbObstruction_destroy $obstruction
  }

  set offenders {}
  if {$failed} {
    foreach text [regexp -all -inline {No access point for spare_c[0-9]+_[a-z0-9]+/} $route_log] {
      regexp {(spare_c[0-9]+_[a-z0-9]+)/} $text -> name
      lappend offenders $name
    }
    if {[llength $offenders] == 0} {
      utl::error FLW 830 "spare tie routing: $message"
    }
  } else {
    set report $::env(BSAR_SPARE_REPORTS)/ties_check_drc.rpt
    drt::check_drc -output_file $report
    set text [read [open $report]]
    set others 0
    foreach {match sources x1 y1 x2 y2} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
      if {[regexp {inst:(spare_c[0-9]+_[a-z0-9]+)} $sources -> name]} {
        lappend offenders $name
      } elseif {[regexp {net:spare_(c[0-9]+)_tie} $sources -> cluster]} {
        lappend offenders [nearest_spare $cluster [ord::microns_to_dbu [expr {($x1 + $x2) / 2}]] \
          [ord::microns_to_dbu [expr {($y1 + $y2) / 2}]]]
      } else {
        incr others
      }
    }
    if {$others > 0} {
      utl::error FLW 833 "$others violations without a spare after the tie routing ($report)"
    }
    if {[llength $offenders] == 0} {
      break
    }
  }
  if {$round >= 20} {
    utl::error FLW 834 "spares still shut in or in violation after $round rounds"
  }
  set offenders [lsort -unique $offenders]
  puts "Spare: round $round, [llength $offenders] spares placed again: [join $offenders]"
  foreach name $offenders {
    set box [[$block findInst $name] getBBox]
    lappend spare_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr moved
  }
  disconnect_ties
  remove_fillers
}
puts "Spare: [llength $clock_boxes] clock wire segments kept clear on M2 and M3"
puts "Spare: $moved spares placed again in [expr {$round - 1}] rounds"
puts "Spare: $restored of [llength $fillers] fillers kept in place"
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set worst 0
foreach inst $spares {
  regexp {^spare_(c[0-9]+)_} [$inst getName] -> name
  lassign [dict get $sites $name] x y
  lassign [$inst getLocation] inst_x inst_y
  set distance [expr {abs([ord::dbu_to_microns $inst_x] - $x) + abs([ord::dbu_to_microns $inst_y] - $y)}]
  set worst [expr {max($worst, $distance)}]
}
puts [format "Spare: farthest cell %.2f um from its cluster site" $worst]

set routed 0
set length 0
foreach net [$block getNets] {
  if {![string match spare_* [$net getName]]} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 831 "tie net [$net getName] has no wire"
  }
  incr routed
  set length [expr {$length + [[$net getWire] getLength]}]
}
puts [format "Spare: %d tie nets routed, %.1f um of wire" $routed [ord::dbu_to_microns $length]]

write_def $::env(BSAR_SPARE_INSERTED)
