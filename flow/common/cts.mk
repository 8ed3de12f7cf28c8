# Clock tree and repair settings, common to every level

# Clock tree
# The tree is bounded to 30 ps of skew (5% of the period less a reserve for routing). Timing is
# repaired in our own step after the tree, once the port budgets have been read again against it.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30
export PRE_CTS_TCL = $(BSAR_FLOW)/common/cts_pre.tcl
export POST_CTS_TCL = $(BSAR_FLOW)/common/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Repair margins (ps)
# Hold inside a partition reads a few ps worse in flat timing than alone, and the memories' own
# hold times are large, so hold is repaired to 10 ps above zero.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
