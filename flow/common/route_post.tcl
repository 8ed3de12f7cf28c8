# After detailed routing
# The tree is evened out and timing repaired once more on extracted wires, in every mode as after
# the tree, so that the margins hold on the parasitics that sign-off reads. At the ingress the
# routed tree clocked the chain node's gated output registers 64 ps after the mean, over the 30 ps
# that port registers may stray.
set rules $::env(BSAR_RCX_RULES)

source $::env(BSAR_FLOW)/common/modes.tcl

# A level with partitions keeps its tree: the partition clocks were set against the top's registers
# after the tree, by the partitions' own register arrivals, which this repair does not know.
set partitions 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match bsar_* [[$inst getMaster] getName]]} {
    incr partitions
  }
}
# Such a level is repaired in a session of its own after this stage (route_repair.tcl).
if {$partitions == 0} {
  repair_clock_tree -max_skew 30 -extract_args [list -for_timing -ext_model_file $rules]
  repair_routed_timing -setup_margin $::env(BSAR_SETUP_MARGIN) -hold_margin $::env(BSAR_HOLD_MARGIN) \
    -extract_args [list -for_timing -ext_model_file $rules]
} else {
  extract_parasitics -for_timing -ext_model_file $rules
}

foreach scene [lmap scene [sta::scenes] {$scene name}] {
  puts [format "Routed slack in %s: setup %.1f ps, hold %.1f ps" $scene \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
