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
