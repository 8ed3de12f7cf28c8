# Netlist of a layout database, without its physical-only cells
# Taps, fillers and decaps have no function and no simulation or timing model, so they are left
# out. BSAR_REMOVE_PORTS may name output ports to take off the copy, such as the scan outputs,
# which the RTL ties low until the chains are stitched.

read_db $::env(BSAR_DB)
set block [ord::get_db_block]

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    switch -glob [$master getType] {
      CORE_SPACER - CORE_WELLTAP - CORE_ANTENNACELL - ENDCAP* {lappend physical [$master getName]}
    }
  }
}

# Removed ports
set removed 0
set remove_ports [expr {[info exists ::env(BSAR_REMOVE_PORTS)] ? $::env(BSAR_REMOVE_PORTS) : ""}]
foreach port $remove_ports {
  foreach bterm [$block getBTerms] {
    if {[regexp "^${port}(\\\[\[0-9\]+\\\])?\$" [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
      incr removed
    }
  }
}
if {$removed == 0 && [llength $remove_ports] > 0} {
  utl::error CHK 1 "no port named $remove_ports to remove"
}
puts "removed $removed port bits, left out [llength $physical] physical masters"

write_verilog -remove_cells $physical $::env(BSAR_NETLIST)
