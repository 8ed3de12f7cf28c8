# Flat timing of the whole design across its hierarchy, one corner a session (BSAR_CORNER)
# Each level's netlist and SPEF come from BSAR_NETLIST_<level> and BSAR_SPEF_<level>. The flat
# view links the partitions' netlists under the top and reads each partition's SPEF at every
# instance. The abstract view times the top alone against the partitions' Liberty views, as the
# top's own flow does, and the flat run prints its difference from those figures.
# BSAR_PROPAGATED=0 keeps the clocks ideal, for netlists without a clock tree.

set view $::env(BSAR_VIEW)
set corner $::env(BSAR_CORNER)
set out $::env(BSAR_OUT)
set propagated [expr {[info exists ::env(BSAR_PROPAGATED)] ? $::env(BSAR_PROPAGATED) : 1}]
set modes {func bist shift}
set partitions {bsar_slice bsar_ingress}
file mkdir $out

proc fail {message} {
  puts "FAIL flat_timing: $message"
  exit 1
}

# Inputs
set levels [expr {$view eq "flat" ? [list bsar_top {*}$partitions] : {bsar_top}}]
set inputs {}
foreach level $levels {
  foreach kind {NETLIST SPEF} {
    set name BSAR_${kind}_$level
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
      fail "no [string tolower $kind] of $level (set $name)"
    }
    dict set inputs $level $kind $::env($name)
  }
}
foreach mode $modes {
  if {![file readable constraints/bsar_top/$mode.sdc]} {
    fail "no constraints for mode $mode"
  }
}

# Libraries
set kit_corner [dict get {slow SS fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {R L SL} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${kit_corner}_nldm_220123.lib
  foreach group {INVBUF_ SIMPLE_ AO_ OA_} date {220122 211120 211120 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}${vt}VT_${kit_corner}_nldm_${date}.lib.gz
  }
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}
if {$view eq "abstract"} {
  foreach partition $partitions {
    set model build/$partition/views/${partition}_$corner.lib
    if {![file readable $model]} {
      fail "no timing view $model"
    }
    read_liberty $model
  }
} elseif {$view ne "flat"} {
  fail "unknown view $view"
}

foreach level $levels {
  read_verilog [dict get $inputs $level NETLIST]
}

# Modes
# Linking again clears the previous mode's constraints and parasitics.
set results [open $out/${view}_$corner.txt w]
foreach mode $modes {
  link_design -hier bsar_top

  read_spef [dict get $inputs bsar_top SPEF]
  set instances 0
  if {$view eq "flat"} {
    foreach partition $partitions {
      foreach instance [get_cells -hierarchical -filter "ref_name == $partition"] {
        read_spef -path [get_full_name $instance] [dict get $inputs $partition SPEF]
        incr instances
      }
    }
    if {$instances != 5} {
      fail "$instances partition instances in the top netlist, 5 expected"
    }
  }

  set ::clock_tree_built $propagated
  read_sdc constraints/bsar_top/$mode.sdc
  if {$propagated} {
    set_propagated_clock [all_clocks]
  }

  # Clock arrival of each level's registers
  # The mean arrival (midway between early and late) of the rising-edge registers of core_clk in
  # each partition instance and in the top. A partition's lateness is its mean less the top's, which
  # the top's layout takes into each partition's aim (BSAR_PARTITION_LATENESS_PS).
  if {$view eq "flat" && $mode eq "func"} {
    set sums [dict create]
    foreach pin [all_registers -rise_clock [get_clocks core_clk] -edge_triggered -clock_pins] {
      set cell [$pin instance]
      if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
        continue
      }
      set owner top
      regexp {^(u_slice[0-9]|u_ingress)/} [get_full_name $cell] -> owner
      with_output_to_variable text {report_arrival -digits 3 $pin}
      set at [string first "(core_clk ^) r " $text]
      if {$at < 0 || [scan [string range $text [expr {$at + 15}] end] %f:%f early late] != 2} {
        fail "no clock arrival at [get_full_name $pin]"
      }
      dict incr counts $owner
      dict set sums $owner [expr {[expr {[dict exists $sums $owner] ? [dict get $sums $owner] : 0.0}] + ($early + $late) / 2.0}]
    }
    set top_mean [expr {[dict get $sums top] / [dict get $counts top]}]
    foreach owner [lsort [dict keys $sums]] {
      set mean [expr {[dict get $sums $owner] / [dict get $counts $owner]}]
      puts [format "CLOCK %s %s registers %d mean %.1f ps lateness %+.1f ps" $owner $corner \
        [dict get $counts $owner] $mean [expr {$mean - $top_mean}]]
    }
  }

  # The worst slack comes in ps, path slacks in seconds
  set figures {}
  foreach {side kind} {max setup min hold} {
    set paths [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set worst [sta::worst_slack -$side]
    set total 0.0
    foreach path $paths {
      set total [expr {$total + [$path slack]}]
    }
    lappend figures [format %.1f $worst] [format %.1f [expr {$total * 1e12}]]
  }
  puts $results "$mode $corner [join $figures]"
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -digits 1 \
    > $out/${view}_${mode}_${corner}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -digits 1 \
    > $out/${view}_${mode}_${corner}_hold.rpt
}
close $results

# Figures
# Each line gives the mode and corner, then the WNS and TNS of setup and of hold, in ps. A flat
# run adds the change of each figure from the top's own timing.
set stream [open $out/${view}_$corner.txt]
set lines [split [string trim [read $stream]] "\n"]
close $stream
set failures 0
if {$view eq "flat"} {
  set own_file $out/abstract_$corner.txt
  if {![file readable $own_file]} {
    fail "no figures of the top's own timing ($own_file)"
  }
  set stream [open $own_file]
  set own {}
  foreach line [split [string trim [read $stream]] "\n"] {
    dict set own [lindex $line 0] [lrange $line 2 end]
  }
  close $stream
  puts "FLAT mode corner setup_wns setup_tns hold_wns hold_tns | change from the top's own timing"
  foreach line $lines {
    set mode [lindex $line 0]
    set change [lmap flat [lrange $line 2 end] top [dict get $own $mode] {format %+.1f [expr {$flat - $top}]}]
    set verdict [expr {[lindex $line 2] >= 0 && [lindex $line 4] >= 0 ? "PASS" : "FAIL"}]
    puts "FLAT $line | $change $verdict"
    if {$verdict eq "FAIL"} {
      incr failures
    }
  }
} else {
  foreach line $lines {
    puts "TOP $line"
  }
}
exit [expr {$failures > 0}]
