# Placement settings common to every level

# Global placement
# Timing-driven, with a target density a little above the 52% of the outline, so that the
# placer keeps logic near its macros and pins instead of spreading it over the whole core.
export PLACE_DENSITY = 0.56
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Repair after placement
export TNS_END_PERCENT = 100

# Scan chains, stitched by location once the flops have their places
export POST_GLOBAL_PLACE_TCL = $(BSAR_FLOW)/common/scan_stitch.tcl
