# Spare layout with its tie wiring, as the routed database of the flow's final stages

source $::env(SCRIPTS_DIR)/load.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if {[env_var_exists_and_non_empty ADDITIONAL_LEFS]} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
read_def $::env(BSAR_SPARE_SPLICED)

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

set faults [check_wiring]
puts "Spare: wiring faults $faults"
if {$faults > 0} {
  utl::error FLW 832 "$faults wiring faults in the spliced spare layout"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/0_spare_start.sdc $::env(RESULTS_DIR)/5_route.sdc
