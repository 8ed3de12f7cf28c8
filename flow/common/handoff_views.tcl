# Abstract and timing model of the routed top for the NPU, one corner a session (BSAR_CORNER)

set level bsar_top
set corner $::env(BSAR_CORNER)
set out $::env(HANDOFF_LEVEL_DIR)
file mkdir $out

# Cells, memories and partitions of the corner
# A model written with several corners loaded takes the slow clock-to-output, so the session
# holds this corner alone.
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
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
set partitions {bsar_slice bsar_ingress}
foreach part $partitions {
  read_liberty $::env(BSAR_BUILD)/$part/views/${part}_${corner}.lib
}

read_db $::env(BSAR_RESULTS)/6_final.odb

# Partition abstracts
# The routed top carries the abstracts that it was laid out with. Their outline and pins must be those
# handed over. Release 1.1's ECO keeps the frozen abstracts in the top's database and routes the top
# around the partitions' new obstructions (flow/eco/eco_top.tcl), so an obstruction of a handed-over
# abstract that the database lacks is added to it here, before the top's abstract is written, and the
# frozen ones stay: the top's abstract then covers both.
proc lef_abstract {path dbu} {
  set pins 0
  set rects {}
  set in_obs 0
  set layer ""
  set size {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
      set size [list $width $height]
    } elseif {[regexp {^  PIN } $line]} {
      incr pins
    } elseif {[regexp {^  OBS} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^  END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$in_obs && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
      lappend rects [list $layer {*}[lmap v [list $x1 $y1 $x2 $y2] {expr {round($v * $dbu)}}]]
    } elseif {$in_obs && [string trim $line] ne ""} {
      close $file
      error "handoff_views: $path: unread line in OBS: $line"
    }
  }
  close $file
  return [list {*}$size $pins $rects]
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tech [ord::get_db_tech]
foreach part $partitions {
  set master [[ord::get_db] findMaster $part]
  if {$master eq "NULL"} {
    puts "handoff_views: the routed top holds no abstract of $part"
    exit 1
  }
  set in_db [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
    [llength [$master getMTerms]]]
  lassign [lef_abstract $::env(BSAR_BUILD)/$part/views/$part.lef $dbu] width height pins rects
  foreach what {width height pins} a $in_db b [list $width $height $pins] {
    if {abs($a - $b) > 1e-6} {
      puts "handoff_views: $part: the routed top's abstract has $what $a, the handed-over LEF $b"
      exit 1
    }
  }
  set frozen [dict create]
  foreach box [$master getObstructions] {
    dict set frozen [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
  }
  set added 0
  set handed [dict create]
  foreach rect $rects {
    dict set handed $rect 1
    if {![dict exists $frozen $rect]} {
      lassign $rect layer x1 y1 x2 y2
      odb::dbBox_create $master [$tech findLayer $layer] $x1 $y1 $x2 $y2
      incr added
    }
  }
  set kept 0
  dict for {rect one} $frozen {
    if {![dict exists $handed $rect]} {
      incr kept
    }
  }
  puts "abstract $part: [format {%.3f x %.3f um} $width $height], $pins pins as in its LEF;\
    [llength $rects] obstructions handed over, $added of them added to the top's, $kept of the top's not among them"
}

# Abstract
# Written as the partitions' are (flow/common/views.tcl): the real shapes within 1 um of the
# edge, where the NPU's and the shim's wires reach the pins, and the rest closed.
if {$corner eq "slow"} {
  write_abstract_lef -edge_detail 1.0 -bloat_factor 0 $out/$level.lef
}

# Parasitics
# The kit has one set of extraction rules, so the SPEF handed over serves every corner. It is read
# before the constraints, whose port budgets count from the clock arrivals, and again after them,
# since a load set after it is timed wrongly until it is read again.
read_spef $::env(BSAR_SPEF)

# Constraints
# Functional mode without input driving cells, since the NPU drives these pins with its own cells
# and a driver left in the model would add its delay to every arc once more
set ::clock_tree_built 1
read_sdc $::env(BSAR_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(BSAR_SPEF)
report_parasitic_annotation

# Model
puts [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
write_timing_model -library_name ${level}_${corner} $out/${level}_${corner}.lib
