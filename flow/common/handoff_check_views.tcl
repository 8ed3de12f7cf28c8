# Hand-off check of one level's abstract and models

set level $::env(BSAR_LEVEL)
set dir $::env(HANDOFF_LEVEL_DIR)
set failed 0

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $dir/$level.lef

# Abstract
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  puts "FAIL lef $level: no macro $level in $dir/$level.lef"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend lef_pins [$mterm getName]
  }
}
set lef_pins [lsort $lef_pins]
if {[$master getType] ne "BLOCK" || [llength $lef_pins] == 0} {
  puts "FAIL lef $level: class [$master getType], [llength $lef_pins] signal pins"
  set failed 1
} else {
  puts [format "PASS lef %s: block %.3f x %.3f um, %d signal pins, %d obstructions" $level \
    [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
    [llength $lef_pins] [llength [$master getObstructions]]]
}

# Models
foreach corner {slow typical fast} {
  set lib_file $dir/${level}_${corner}.lib
  if {[catch {read_liberty $lib_file} message]} {
    puts "FAIL liberty $level $corner: $message"
    set failed 1
    continue
  }
  set cell [get_lib_cells -quiet ${level}_${corner}/$level]
  if {$cell eq ""} {
    puts "FAIL liberty $level $corner: no cell $level in library ${level}_${corner}"
    set failed 1
    continue
  }
  # Buses come back whole and bit by bit; only the bits are compared
  set names [lmap pin [get_lib_pins -quiet ${level}_${corner}/$level/*] {get_property $pin name}]
  set buses {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
      dict set buses $bus 1
    }
  }
  set lib_pins [lsort -unique [lmap name $names {expr {[dict exists $buses $name] ? [continue] : $name}}]]
  set only_lef [lmap pin $lef_pins {expr {$pin in $lib_pins ? [continue] : $pin}}]
  set only_lib [lmap pin $lib_pins {expr {$pin in $lef_pins ? [continue] : $pin}}]
  if {[llength $only_lef] || [llength $only_lib]} {
    puts "FAIL liberty $level $corner: [llength $only_lef] pins only in the LEF, [llength $only_lib] only in\
      the model (first [join [lrange [concat $only_lef $only_lib] 0 4] {, }])"
    set failed 1
  } else {
    puts "PASS liberty $level $corner: cell $level, [llength $lib_pins] pins, as in the LEF"
  }
}

exit $failed
