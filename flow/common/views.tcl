# Views of a routed partition for the top: a LEF abstract and a timing model of one corner a
# session (BSAR_CORNER), from the extracted layout with its clock tree

set part $::env(BSAR_LEVEL)
set views $::env(BSAR_VIEWS)
set corner $::env(BSAR_CORNER)
file mkdir $views

# One corner only, since a model written with several loaded takes the slow clock-to-output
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

read_db $::env(BSAR_RESULTS)/6_final.odb
# The routed partition fills every layer up to M6, so a layer blocked whole would cover its pins
# too (no access point for 2,489 pins at the top). The abstract keeps the real shapes within 1 um of
# the edge, where the top's wires reach the pins, and closes the rest. The shapes there are not
# grown: grown by the default factor they merged into one obstruction over the ingress's north pins,
# and the top found no access point for 11 of them (DRT-0073).
if {$corner eq "slow"} {
  write_abstract_lef -edge_detail 1.0 -bloat_factor 0 $views/$part.lef
}

set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# The constraints carry no input driving cells: the top drives these pins with its own cells, and
# a driver left in the model would add its delay to every arc once more.
set ::clock_tree_built 1
read_sdc $::env(BSAR_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name ${part}_${corner} $views/${part}_${corner}.lib

# Clock insertion against the slew at the clock pin
# The top aims each partition's registers at its own by the pin's arrival and the partition's mean
# insertion from the pin (flow/common/cts_post.tcl). That insertion grows with the pin's slew: the
# slice's registers came 35 ps later at SS with a BUFx4 driving its pin than from an ideal source,
# 15 ps of it in its first clock buffer. The table gives the mean for a range of slews.
proc register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock [get_clocks core_clk] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    with_output_to_variable text {report_arrival -digits 3 $pin}
    set at [string first "(core_clk ^) r " $text]
    if {$at < 0 || [scan [string range $text [expr {$at + 15}] end] %f:%f early late] != 2} {
      utl::error FLW 561 "no clock arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + ($early + $late) / 2.0}]
    incr count
  }
  return [expr {$sum / $count}]
}

set table [open $views/${part}_${corner}_clock.txt w]
puts $table "# mean clock arrival of the registers (ps) against the rising slew at core_clk (ps), $corner corner"
foreach slew {5 20 40 60 90 130} {
  set_input_transition $slew [get_ports core_clk]
  puts $table [format "%d %.2f" $slew [register_mean]]
}
close $table

