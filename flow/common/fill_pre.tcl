# Before the fillers
# The rails' blockages (flow/common/rails.tcl) keep switching cells off the rows' unfed stubs. Left
# in place they keep the fillers out as well, and a row's end-cap taps then stand apart from the
# n-well between them: 320 wells of the slice reached no tap (release run R19). Fillers and decaps
# draw no switching current, so the blockages go before they are placed.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
  incr removed
}
puts "Fill: $removed placement blockages removed ahead of the fillers"
