# Timing of a placed level at the slow corner in functional mode, with 5% OCV and the
# constraints' uncertainty; the clocks are still ideal. The run fails on a constraint that
# matches nothing (the router stops there), an unconstrained endpoint, an illegal placement or
# an unconnected supply pin.

set results $::env(BSAR_RESULTS)
set reports $::env(BSAR_REPORTS)
file mkdir $reports

# Two messages are expected at the top and let pass. A partition's scan outputs are tied low until
# the chains are stitched, so its early timing model gives them no arcs (STA-9716), and each
# slice's slice_id is tied by design (STA-3793).
check_run -allow {STA-9716 STA-3793} {placement power_grid}

read_db $results/3_place.odb
write_def $::env(BSAR_DEF)

# Slow corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {R L SL} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  foreach group {INVBUF_ SIMPLE_ AO_ OA_} date {220122 211120 211120 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}${vt}VT_SS_nldm_${date}.lib.gz
  }
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}
if {$::env(BSAR_LEVEL) eq "bsar_top"} {
  foreach part {bsar_slice bsar_ingress} {
    read_liberty $::env(BSAR_BUILD)/$part/views/${part}_slow.lib
  }
}

# The constraints as written, so that one matching nothing in the placed netlist stops the run
read_sdc $::env(BSAR_SDC)
set_timing_derate -early 0.95
set_timing_derate -late 1.05
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Setup and hold
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} \
  -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# Memory inputs
# Functional paths into every memory must keep 30 ps of setup slack, which leaves room for the
# BIST collar's mux.
set memory_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![string match *clk* [[$iterm getMTerm] getName]]} {
      lappend memory_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
set memory_slack ""
if {[llength $memory_pins] > 0} {
  report_checks -path_delay max -to $memory_pins -group_path_count 5 -digits 1 > $reports/place_memory_inputs.rpt
  set memory_paths [find_timing_paths -path_delay max -to $memory_pins -group_path_count 1]
  if {[llength $memory_paths] > 0} {
    set memory_slack [format "%.1f" [expr {[[lindex $memory_paths 0] slack] * 1e12}]]
  }
}

# Summary
set summary [open $reports/place_summary.txt w]
puts $summary "level $::env(BSAR_LEVEL)"
puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $summary "memory_input_wns_ps $memory_slack"

set counts [dict create R 0 L 0 SL 0]
set cell_area 0.0
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> vt]} {
    dict incr counts $vt
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr placed
}
set macro_area 0.0
set tap_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  }
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts $summary "cells $placed"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
foreach vt {R L SL} {
  puts $summary [format "vt_%s_pct %.1f" $vt [expr {100.0 * [dict get $counts $vt] / max($placed, 1)}]]
}
close $summary
puts [exec cat $reports/place_summary.txt]

# Checks that stop the flow
set failures {}

check_setup -verbose -unconstrained_endpoints -no_clock > $reports/place_unconstrained.rpt
if {[file size $reports/place_unconstrained.rpt] > 0} {
  lappend failures "unconstrained or unclocked endpoints, see place_unconstrained.rpt"
}

if {[catch {check_placement -verbose -report_file_name $reports/place_legality.rpt} message]} {
  lappend failures "illegal placement: $message"
}

set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  lappend failures "$open_supplies supply pins on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/place_grid_$net.rpt} message]} {
    lappend failures "$net grid: $message"
  }
}

set summary [open $reports/place_summary.txt a]
puts $summary "checks [expr {[llength $failures] == 0 ? "pass" : "fail"}]"
close $summary

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
