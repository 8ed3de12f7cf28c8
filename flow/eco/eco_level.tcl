# Functional ECO of a routed partition
# Run through the flow's own session (its run target), so that the level's settings, corners and
# libraries are those of the frozen layout. Inputs: BSAR_ECO_EDITS (odb edits written by
# scripts/eco_cones.py), BSAR_ECO_CHAINS (the frozen scan chain list) and the frozen final database
# and constraints, copied into the results folder as 0_eco_start.odb and .sdc. Outputs: 5_route.odb
# and 5_route.sdc for the flow's final stages, the new chain list (BSAR_ECO_CHAINS_OUT) and a
# record of the cells added, removed and changed (BSAR_ECO_RECORD).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 0_eco_start.odb 0_eco_start.sdc
source $::env(BSAR_FLOW)/common/modes.tcl
if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}

set db [ord::get_db]
set block [ord::get_db_block]
set rules $::env(BSAR_RCX_RULES)

# Timing of the frozen layout, as the ECO's reference
extract_parasitics -for_timing -ext_model_file $rules
set slack_before {}
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  dict set slack_before $scene [list [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

# Fillers out, routing kept as the start of an incremental route
remove_fillers
global_route -start_incremental

# Edit procedures for the generated script
set eco_added {}
set eco_registers {}
set eco_touched_nets {}
set eco_scan_inserts {}
set eco_net_count 0

proc eco_new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    utl::error FLW 801 "ECO net $name exists already"
  }
  return $net
}

proc eco_touch {net} {
  if {$net ne "NULL" && $net ne ""} {
    dict set ::eco_touched_nets [$net getName] 1
  }
}

proc eco_output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [eco_new_net "eco_q_[incr ::eco_net_count]"]
    $iterm connect $net
  }
  return $net
}

proc eco_source {source} {
  set block [ord::get_db_block]
  lassign $source kind first second
  switch $kind {
    net {
      set net [$block findNet $first]
    }
    pin {
      set inst [$block findInst $first]
      if {$inst eq "NULL"} {
        utl::error FLW 802 "ECO source instance $first is not in the layout"
      }
      set iterm [$inst findITerm $second]
      if {$iterm eq "NULL"} {
        utl::error FLW 803 "ECO source pin $first/$second is not in the layout"
      }
      set net [eco_output_net $iterm]
    }
    port {
      # An input port's own net keeps its wire and pin: a cone reads the net behind the port's
      # buffer, as the frozen logic does
      set net [[$block findBTerm $first] getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [$iterm getInst]
        }
      }
      if {[llength $loads] == 1 && [string match {BUF*} [[[lindex $loads 0] getMaster] getName]]} {
        foreach iterm [[lindex $loads 0] getITerms] {
          if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
          }
        }
      } else {
        utl::error FLW 812 "ECO cone reads port $first, which has no buffer of its own to take the load"
      }
    }
    default {
      utl::error FLW 804 "ECO source $source is not supported"
    }
  }
  if {$net eq "NULL"} {
    utl::error FLW 805 "ECO source $source has no net"
  }
  return $net
}

# A new register is the scan twin of its synthesized flop, on the clock and scan enable of a
# reference register of its own cone and placed beside it, and enters that register's chain just
# ahead of it.
proc eco_add_register {name cell reference} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  if {![regexp {^DFFHQNx(\d+)_(.+)$} $cell -> drive suffix]} {
    utl::error FLW 806 "ECO register $name is a $cell, which has no scan twin here"
  }
  set master [$db findMaster "SDFHx${drive}_${suffix}"]
  set ref [$block findInst $reference]
  if {$ref eq "NULL"} {
    utl::error FLW 807 "ECO reference register $reference is not in the layout"
  }
  # Brackets in a register's name are escaped in the database, as the netlist's names are, so that
  # DEF, Verilog and SPEF read them as part of the name and not as a bus index
  set inst [odb::dbInst_create $block $master [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
  foreach pin {CLK SE} {
    set net [[$ref findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    eco_touch $net
  }
  set chain_in [[$ref findITerm SI] getNet]
  [$inst findITerm SI] connect $chain_in
  set output [eco_output_net [$inst findITerm QN]]
  [$ref findITerm SI] connect $output
  eco_touch $chain_in
  eco_touch $output
  lassign [$ref getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::eco_added $inst
  lappend ::eco_registers $inst
  lappend ::eco_scan_inserts [list $name $reference]
}

proc eco_add_net {name} {
  eco_new_net $name
}

proc eco_add_gate {name cell connections} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set master [$db findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin source} $connections {
    set net [eco_source $source]
    [$inst findITerm $pin] connect $net
    eco_touch $net
  }
  lappend ::eco_added $inst
}

proc eco_rewire_pin {inst_name pin source} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    eco_touch $old
    $iterm disconnect
    lappend ::eco_old_nets [$old getName]
  }
  set net [eco_source $source]
  $iterm connect $net
  eco_touch $net
}

proc eco_rewire_port {port source} {
  utl::error FLW 808 "ECO would change the cone of port $port: a port change is not an ECO of this kind"
}

set eco_old_nets {}
source $::env(BSAR_ECO_EDITS)
puts "ECO: [llength $eco_added] cells added, [llength $eco_new_registers] of them registers"

# Sweep
# A gate whose outputs nobody reads any more goes, and its inputs are looked at in turn. Only the
# old cones of the rewired pins are searched.
proc eco_is_logic {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$inst isFixed] || [string match {*DFF*} $name] || [string match {SDF*} $name]
      || [string match {ICG*} $name] || [string match {DHL*} $name] || [string match {fake*} $name]} {
    return 0
  }
  return [expr {[$master getType] eq "CORE"}]
}

set eco_removed {}
set pending $eco_old_nets
while {[llength $pending] > 0} {
  set pending [lassign $pending net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  if {$driver eq "" || ![eco_is_logic $driver]} {
    continue
  }
  if {[lsearch -exact $eco_added $driver] >= 0} {
    continue
  }
  # The gate's other outputs must be unread too
  set read 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      foreach other [[$iterm getNet] getITerms] {
        if {![$other isOutputSignal]} {
          set read 1
        }
      }
    }
  }
  if {$read} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  lappend eco_removed [list [$driver getName] [[$driver getMaster] getName]]
  odb::dbInst_destroy $driver
  foreach input $inputs {
    eco_touch [$block findNet $input]
    lappend pending $input
  }
  if {[llength [$net getITerms]] == 0} {
    dict unset eco_touched_nets $net_name
    odb::dbNet_destroy $net
  }
}
puts "ECO: [llength $eco_removed] dead gates swept"

# Placement
# The new cells start beside the cells they connect to, and are legalized with every other cell
# locked, so that nothing of the frozen layout moves. The rails' blockages come back for the
# legalization (flow/common/rails.tcl) and go again before the fillers (fill_pre.tcl).
for {set round 0} {$round < 3} {incr round} {
  foreach inst $eco_added {
    if {[lsearch -exact $eco_registers $inst] >= 0} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [$neighbour isPlaced]} {
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] > 0} {
      $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $eco_added {
  if {![$inst isPlaced]} {
    utl::error FLW 809 "ECO cell [$inst getName] has no placed neighbour to start from"
  }
}

source $::env(BSAR_FLOW)/common/rails.tcl
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $eco_added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
foreach inst $eco_added {
  foreach iterm [$inst getITerms] {
    eco_touch [$iterm getNet]
  }
}

# Routing of the touched nets
set rerouted 0
foreach net_name [dict keys $eco_touched_nets] {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 {*}[expr {
  [info exists ::env(OR_SEED)] ? [list -or_seed $::env(OR_SEED)] : {}}]

# Timing against the frozen layout's, repaired where the ECO made it worse or below zero
extract_parasitics -for_timing -ext_model_file $rules
set repair 0
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  lassign [dict get $slack_before $scene] setup_before hold_before
  set setup [worst_slack -max -scene $scene]
  set hold [worst_slack -min -scene $scene]
  puts [format "ECO slack in %s: setup %.1f ps (frozen %.1f), hold %.1f ps (frozen %.1f)" \
    $scene $setup $setup_before $hold $hold_before]
  if {$setup < 0 || $hold < 0} {
    set repair 1
  }
}
if {$repair} {
  repair_routed_timing -setup_margin $::env(BSAR_SETUP_MARGIN) -hold_margin $::env(BSAR_HOLD_MARGIN) \
    -extract_args [list -for_timing -ext_model_file $rules]
  extract_parasitics -for_timing -ext_model_file $rules
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    puts [format "ECO repaired slack in %s: setup %.1f ps, hold %.1f ps" $scene \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
}

# Fillers and supplies
source $::env(BSAR_FLOW)/common/fill_pre.tcl
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set faults [check_wiring]
puts "ECO: wiring faults $faults"
if {$faults > 0} {
  utl::error FLW 810 "$faults wiring faults after the ECO"
}

# Scan chain list with the new registers ahead of their references
set lines [split [string trimright [read [open $::env(BSAR_ECO_CHAINS)]] "\n"] "\n"]
set inserts [dict create]
foreach insert $eco_scan_inserts {
  lassign $insert name reference
  dict set inserts $reference $name
}
set chains {}
set header ""
set members {}
set found 0
foreach line $lines {
  if {[string match "chain *" $line]} {
    if {$header ne ""} {
      lappend chains [list $header $members]
    }
    set header $line
    set members {}
  } else {
    set member [string trim $line]
    set plain [string map {\\ {}} $member]
    if {[dict exists $inserts $plain]} {
      set new_name [dict get $inserts $plain]
      lappend members "  [string map {[ \\[ ] \\]} $new_name]"
      incr found
    }
    lappend members $line
  }
}
lappend chains [list $header $members]
if {$found != [dict size $inserts]} {
  utl::error FLW 811 "only $found of [dict size $inserts] ECO registers found their reference in a chain"
}
set out [open $::env(BSAR_ECO_CHAINS_OUT) w]
foreach chain $chains {
  lassign $chain header members
  set words [split $header]
  lset words end [llength $members]
  puts $out [join $words]
  foreach member $members {
    puts $out $member
  }
}
close $out

# Record
set record [open $::env(BSAR_ECO_RECORD) w]
puts $record "cells_added [llength $eco_added]"
puts $record "cells_removed [llength $eco_removed]"
puts $record "registers_added [llength $eco_new_registers]"
puts $record "nets_rerouted $rerouted"
foreach inst $eco_added {
  puts $record "added [$inst getName] [[$inst getMaster] getName]"
}
foreach removed $eco_removed {
  puts $record "removed [join $removed]"
}
close $record

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/0_eco_start.sdc $::env(RESULTS_DIR)/5_route.sdc
