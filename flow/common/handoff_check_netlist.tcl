# Hand-off check of one level's netlist, SPEF and constraints, at one corner and in one mode

set level $::env(BSAR_LEVEL)
set corner $::env(BSAR_CORNER)
set mode $::env(BSAR_MODE)
set handoff $::env(HANDOFF_OUT)
set dir $handoff/$level
set partitions [expr {$level eq "bsar_top" ? {bsar_slice bsar_ingress} : {}}]
set failed 0

# Cells, memories and partitions
set platform $::env(FLOW_HOME)/platforms/asap7
set memories {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $memories {
  read_lef $platform/lef/$macro.lef
}
foreach part $partitions {
  read_lef $handoff/$part/$part.lef
}

set kit_corner [dict get {slow SS typical TT fast FF} $corner]
foreach vt {R L SL} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${kit_corner}_nldm_220123.lib
  foreach group {INVBUF_ SIMPLE_ AO_ OA_} date {220122 211120 211120 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}${vt}VT_${kit_corner}_nldm_${date}.lib.gz
  }
}
foreach macro $memories {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach part $partitions {
  read_liberty $handoff/$part/${part}_${corner}.lib
}

# Netlist
read_verilog $dir/$level.v
if {[catch {link_design $level} message]} {
  puts "FAIL netlist $level: $message"
  exit 1
}
set instances [llength [get_cells *]]
puts "PASS netlist $level: linked, $instances instances, [llength [get_ports *]] ports"

# Parasitics
# A driver without parasitics is an unused output when its net has no load, as at the forward
# outputs of the strip's end slices. Any other is a miss.
if {[catch {read_spef $dir/${level}_${corner}.spef} message]} {
  puts "FAIL spef $level $corner: $message"
  exit 1
}
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set open_outputs 0
set reading 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set reading 1
    continue
  }
  if {[regexp {^Found \d+ partially} $line]} {
    set reading 0
  }
  set name [string trim $line]
  if {!$reading || $name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  set loads {}
  if {$net ne ""} {
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {[llength $loads] == 0} {
    incr open_outputs
  } else {
    incr unannotated
    if {$unannotated <= 5} {
      puts "unannotated driver $name"
    }
  }
}
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
if {$unannotated || $partial} {
  puts "FAIL spef $level $corner: $unannotated drivers with loads and no parasitics, $partial partly annotated"
  set failed 1
} else {
  puts "PASS spef $level $corner: every loaded driver annotated ($open_outputs open outputs without parasitics)"
}

# Constraints of the mode
set ::clock_tree_built 1
if {[catch {read_sdc $dir/${level}_${mode}.sdc} message]} {
  puts "FAIL sdc $level $mode: $message"
  exit 1
}
set_propagated_clock [all_clocks]
# A load set after the SPEF is timed wrongly until the SPEF is read again
read_spef $dir/${level}_${corner}.spef
puts [format "PASS sdc %s %s: read; at %s setup %.1f ps, hold %.1f ps" $level $mode $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Ports against the model of the corner
read_liberty $dir/${level}_${corner}.lib
set model_pins [lmap pin [get_lib_pins ${level}_${corner}/$level/*] {get_property $pin name}]
set buses {}
foreach name $model_pins {
  if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
    dict set buses $bus 1
  }
}
set model_pins [lsort -unique [lmap name $model_pins {expr {[dict exists $buses $name] ? [continue] : $name}}]]
set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
if {$ports ne $model_pins} {
  puts "FAIL ports $level $corner: [llength $ports] netlist ports against [llength $model_pins] model pins"
  set failed 1
} else {
  puts "PASS ports $level $corner: the [llength $ports] netlist ports are the model's pins"
}

exit $failed
