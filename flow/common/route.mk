# Routing and final layout settings, common to every level

# Global route
export POST_GLOBAL_ROUTE_TCL = $(BSAR_FLOW)/common/grt_post.tcl

# Detailed route
# The stage's own session drops the repair margins and the extraction rules, so the hook gets them
# under names of its own.
export POST_DETAIL_ROUTE_TCL = $(BSAR_FLOW)/common/route_post.tcl
export PRE_FILLCELL_TCL = $(BSAR_FLOW)/common/fill_pre.tcl
export BSAR_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export BSAR_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
export BSAR_RCX_RULES = $(RCX_RULES)

# Final layout
export PRE_FINAL_REPORT_TCL = $(BSAR_FLOW)/common/final_pre.tcl
# The register files ship no layout, so the GDS merge lets any memory stand empty.
export GDS_ALLOW_EMPTY = fake.*
