# After the power grid: the register files' via enclosure, rail feeds, then the pins

# The M4-M5 vias onto the register files' supply bars (flow/common/pdn.tcl) have one row of cuts,
# and the grid gives them M4 over the bar's whole 96 nm height, which has no layout of its own to
# merge with. The deck forbids M4 of an even multiple of 24 nm in height (M4.W.3); 11 nm above and
# below the cut, its minimum enclosure on two opposite sides (V4.M4.EN.1), give 46 nm.
foreach via [[ord::get_db_block] getVias] {
  if {![$via hasParams]} { continue }
  set params [$via getViaParams]
  if {[[$params getCutLayer] getName] ne "V4" || [$params getNumCutRows] != 1} { continue }
  set cut [$params getYCutSize]
  set height [expr {$cut + 2 * [$params getYBottomEnclosure]}]
  set min_width [[$params getBottomLayer] getWidth]
  if {$height % (2 * $min_width) == 0} {
    set enclosure [ord::microns_to_dbu 0.011]
    $params setYBottomEnclosure $enclosure
    $via setViaParams $params
    puts "post_pdn: [$via getName] M4 height $height -> [expr {$cut + 2 * $enclosure}] dbu"
  }
}

source $::env(BSAR_FLOW)/common/rails.tcl
source $::env(BSAR_FLOW)/common/pins.tcl
