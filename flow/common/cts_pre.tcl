# Before the clock tree
# Clock wires are priced as the M5 that they will be routed on; the platform's default is three
# times its resistance, which made the tree deep and slow.
set_wire_rc -clock -layer M5

# Memory clock pins come off the tree and are hung on the register tree afterwards. Left on, the
# tree builder gives them a macro tree of their own that clocks them well before the flops.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" && ![string match -nocase *clk* [[$iterm getMTerm] getName]]} {
      continue
    }
    lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::memory_clock_pins] memory clock pins taken off the tree"

# A buffer at every port
# The flow's buffer_ports leaves out constant ports, and inputs held by case analysis count as
# such: bist_mode of the slice met logic directly, which sign-off's electrical check fails (run R6).
# Every signal port that is not a clock, whose net does not lead to exactly one buffer (inputs) or
# come from one (outputs), gets one here; the tree's detailed placement legalizes it.
# Where BSAR_KEEP_PORT_BUFFERS is 1, every port's buffer, the flow's and these, is kept from the
# repairs, which took out 16 and then 6 of those on the top's scan_in_ingress as needless (runs T15
# and T16).
# They are set dont_touch after the tree's step has ordered the scan chains, which rewires the
# buffers of the scan outputs (flow/common/cts_post.tcl).
set ::kept_port_buffers {}
proc keep_port_buffer {name} {
  if {[info exists ::env(BSAR_KEEP_PORT_BUFFERS)] && $::env(BSAR_KEEP_PORT_BUFFERS)} {
    lappend ::kept_port_buffers $name
  }
}

set block [ord::get_db_block]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      keep_port_buffer [[[lindex $iterms 0] getInst] getName]
      continue
    }
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    set driver ""
    foreach iterm $iterms {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[string match BUF* [[[$driver getInst] getMaster] getName]] && [llength $iterms] == 1} {
      keep_port_buffer [[$driver getInst] getName]
      continue
    }
  } else {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                     [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] -location $location -buffer_name port_buffer]
  keep_port_buffer [get_full_name $buffer]
  incr added
}
puts "Ports: $added buffers added where the flow left a port without one"
