# Metal ECO of the routed top for the partitions' new abstracts
# Run through the flow's own session on a copy of the frozen top (0_eco_start.odb and .sdc in the
# results folder). BSAR_ECO_CONFLICTS (scripts/eco_top_conflicts.py) lists the partitions' new
# obstructions in the top's frame and the top nets that touch them. The obstructions stand in the
# top only while those nets are routed again, since the database keeps the frozen abstracts; the
# sign-off and the GDS take the new ones. Nothing is placed, sized or added. Output: 5_route.odb and
# .sdc for the flow's final stages, and a record (BSAR_ECO_RECORD).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 0_eco_start.odb 0_eco_start.sdc
if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set eco_obstructions {}
set eco_nets {}

proc eco_top_obstruction {layer x1 y1 x2 y2} {
  set box [odb::dbObstruction_create [ord::get_db_block] [[[ord::get_db] getTech] findLayer $layer] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
  lappend ::eco_obstructions $box
}

proc eco_top_reroute {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 820 "ECO net $name is not in the top"
  }
  lappend ::eco_nets $net
}

global_route -start_incremental
source $::env(BSAR_ECO_CONFLICTS)
puts "ECO: [llength $eco_obstructions] partition obstructions, [llength $eco_nets] top nets to route again"

foreach net $eco_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

foreach box $eco_obstructions {
  odb::dbObstruction_destroy $box
}
set faults [check_wiring]
puts "ECO: wiring faults $faults"
if {$faults > 0} {
  utl::error FLW 821 "$faults wiring faults after the ECO"
}

set record [open $::env(BSAR_ECO_RECORD) w]
puts $record "cells_added 0"
puts $record "cells_removed 0"
puts $record "nets_rerouted [llength $eco_nets]"
foreach net $eco_nets {
  puts $record "rerouted [$net getName]"
}
close $record

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/0_eco_start.sdc $::env(RESULTS_DIR)/5_route.sdc
