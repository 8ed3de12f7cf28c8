# Targets of one placed or routed level that the sign-off command does not measure
# Environment: BSAR_LEVEL, BSAR_DEF, and for a routed level BSAR_SPEF (extracted parasitics, with
# propagated clocks). Without BSAR_SPEF the parasitics are estimated from the placement and the
# clocks are ideal. Prints one line per target and exits 1 on a miss or a figure it cannot take.

set level $::env(BSAR_LEVEL)
set def_file $::env(BSAR_DEF)
set spef_file [expr {[info exists ::env(BSAR_SPEF)] ? $::env(BSAR_SPEF) : ""}]
set sdc_file [expr {[info exists ::env(BSAR_SDC)] ? $::env(BSAR_SDC) : "constraints/$level/func.sdc"}]
set partitions {bsar_slice bsar_ingress}
set failures 0

proc target {name value limit ok} {
  global failures
  if {$value eq ""} {
    set value -
    set ok 0
  }
  puts "TARGET $name $value $limit [expr {$ok ? "PASS" : "FAIL"}]"
  if {!$ok} {
    incr failures
  }
}

foreach file [list $def_file $sdc_file {*}[expr {$spef_file eq "" ? {} : [list $spef_file]}]] {
  if {![file readable $file]} {
    puts "cannot read $file"
    exit 1
  }
}

# Layout
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
  read_lef $platform/lef/$memory.lef
}
if {$level eq "bsar_top"} {
  foreach partition $partitions {
    read_lef build/$partition/views/$partition.lef
  }
}
read_def $def_file
set block [ord::get_db_block]

proc area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Cells by kind
# Taps count toward utilization but not toward the Vt shares. Fillers and decaps count in neither.
# Spare cells and their ties are counted apart, as taps are.
set cell_count 0
set slvt_count 0
set used_area 0.0
set spare_area 0.0
set spare_count 0
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + [area $master]}]
    incr spare_count
    continue
  }
  if {[$master isBlock]} {
    lappend blocks $inst
    set used_area [expr {$used_area + [area $master]}]
    continue
  }
  switch -glob [$master getType] {
    CORE_SPACER - ENDCAP* {continue}
    CORE_WELLTAP {
      set used_area [expr {$used_area + [area $master]}]
      continue
    }
  }
  set used_area [expr {$used_area + [area $master]}]
  incr cell_count
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_count
  }
}

# SLVT share, at most 35% of the cells
if {$cell_count > 0} {
  set share [expr {100.0 * $slvt_count / $cell_count}]
  target slvt_share_$level [format %.1f $share] <=35 [expr {$share <= 35.0}]
} else {
  target slvt_share_$level "" <=35 0
}

# Outline of a partition
# The outline is frozen at 52% of the partition's cell and macro area at RTL freeze (sign-off runs
# R2 and R3), 518 rows tall, and rows and sites may move it by half a percent. The utilization that
# the layout reaches with taps, the tree and the repairs is reported beside it.
set frozen_areas {bsar_slice {6393 5618} bsar_ingress {2372 2224}}
if {$level in $partitions} {
  lassign [dict get $frozen_areas $level] frozen_cells frozen_macros
  set frozen_area [expr {($frozen_cells + $frozen_macros) / 0.52}]
  set die [$block getDieArea]
  set die_area [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]
  set deviation [expr {100.0 * ($die_area - $frozen_area) / $frozen_area}]
  target outline_$level [format %.0f $die_area] [format %.0f(0.5%%) $frozen_area] [expr {abs($deviation) <= 0.5}]
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "utilization %s %.1f%% of %.0f um2, %.1f%% with %d spare and tie cells" $level \
  [expr {100.0 * $used_area / $core_area}] $core_area [expr {100.0 * ($used_area + $spare_area) / $core_area}] $spare_count]

# Cells by kind
# Logic cells are every standard cell but buffers, delay cells, ties, taps, end caps, fillers and
# decaps, as the sign-off command counts them after synthesis. Buffers and inverters of the clock
# nets are counted apart from the other buffers (port, repair and hold buffers).
set kinds [dict create logic 0 clock_buffers 0 buffers 0 ties 0 taps 0 fillers 0 spares 0 spare_ties 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  set type [$master getType]
  if {[string match spare_* [$inst getName]]} {
    dict incr kinds [expr {[string match TIE* $name] ? "spare_ties" : "spares"}]
  } elseif {[string match ENDCAP* $type] || $type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    dict incr kinds taps
  } elseif {$type eq "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name]} {
    dict incr kinds fillers
  } elseif {[string match TIE* $name]} {
    dict incr kinds ties
  } elseif {[regexp {^(BUF|INV|HB|CKINV)} $name]} {
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      dict incr kinds clock_buffers
    } elseif {[string match INV* $name]} {
      dict incr kinds logic
    } else {
      dict incr kinds buffers
    }
  } else {
    dict incr kinds logic
  }
}
set placed [expr {[tcl::mathop::+ {*}[dict values $kinds]] - [dict get $kinds fillers] - [dict get $kinds spares] - [dict get $kinds spare_ties]}]
puts "cells $level placed $placed (fillers, decaps and spares aside) [join [lmap {kind count} $kinds {list $kind $count}] {, }]"

# Channels of the top
# The partitions stand in one row. The gaps between them, west and east of the row, and between
# its top and the die's north edge are the channels.
if {$level eq "bsar_top"} {
  set die [$block getDieArea]
  set boxes {}
  foreach inst $blocks {
    if {[[$inst getMaster] getName] in $partitions} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box xMax] [$box yMax] [$inst getName]]
    }
  }
  if {[llength $boxes] != 5} {
    target channels_bsar_top "" <=12 0
  } else {
    set boxes [lsort -integer -index 0 $boxes]
    set west [lindex $boxes 0]
    target channel_west [format %.2f [ord::dbu_to_microns [expr {[lindex $west 0] - [$die xMin]}]]] <=12 \
      [expr {[lindex $west 0] - [$die xMin] <= [ord::microns_to_dbu 12]}]
    for {set index 1} {$index < [llength $boxes]} {incr index} {
      set left [lindex $boxes [expr {$index - 1}]]
      set right [lindex $boxes $index]
      set gap [expr {[lindex $right 0] - [lindex $left 1]}]
      target channel_[lindex $left 3]_[lindex $right 3] [format %.2f [ord::dbu_to_microns $gap]] <=12 \
        [expr {$gap <= [ord::microns_to_dbu 12]}]
    }
    set east [expr {[$die xMax] - [lindex $boxes end 1]}]
    target channel_east [format %.2f [ord::dbu_to_microns $east]] <=12 [expr {$east <= [ord::microns_to_dbu 12]}]
    set highest [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set north [expr {[$die yMax] - $highest}]
    target channel_north [format %.2f [ord::dbu_to_microns $north]] <=12 [expr {$north <= [ord::microns_to_dbu 12]}]
  }
}

# Setup margin into the memories
# Functional paths into every memory input must keep 30 ps of setup slack at the slow corner,
# which leaves room for the BIST collar's mux. Each input pin is judged by its own worst path, and
# a pin that no path reaches must sit on a constant net.
if {$level in $partitions} {
  set lib_dir $platform/lib/NLDM
  foreach vt {R L SL} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
    foreach group {INVBUF_ SIMPLE_ AO_ OA_} date {220122 211120 211120 211120} {
      read_liberty $lib_dir/asap7sc7p5t_${group}${vt}VT_SS_nldm_${date}.lib.gz
    }
  }
  foreach memory {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
    read_liberty $lib_dir/$memory.lib
  }
  source $platform/setRC.tcl
  if {$spef_file eq ""} {
    estimate_parasitics -placement
  } else {
    read_spef $spef_file
  }
  set ::clock_tree_built [expr {$spef_file ne ""}]
  read_sdc $sdc_file
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  if {$spef_file ne ""} {
    set_propagated_clock [all_clocks]
  }

  set memory_pins {}
  set constant_pins 0
  foreach inst $blocks {
    if {![string match fake* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [string match *clk* [[$iterm getMTerm] getName]]} {
        continue
      }
      set net [$iterm getNet]
      set driver_master ""
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver_master [[[$other getInst] getMaster] getName]
          }
        }
      }
      if {[string match TIE* $driver_master]} {
        incr constant_pins
      } else {
        lappend memory_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }

  set worst ""
  set below 0
  set reached 0
  if {[llength $memory_pins] > 0} {
    set paths [find_timing_paths -path_delay max -to $memory_pins -group_path_count [llength $memory_pins] \
      -endpoint_path_count 1]
    foreach path $paths {
      set slack [expr {[$path slack] * 1e12}]
      incr reached
      if {$slack < 30.0} {
        incr below
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  puts "memory inputs: [llength $memory_pins] timed, $reached reached by a path, $below below 30 ps, $constant_pins tied"
  if {$reached != [llength $memory_pins]} {
    puts "[expr {[llength $memory_pins] - $reached}] memory inputs have no constrained path"
    set worst ""
  }
  target macro_setup_$level [expr {$worst eq "" ? "" : [format %.1f $worst]}] >=30 [expr {$worst ne "" && $worst >= 30.0}]
}

exit [expr {$failures > 0}]
