# Slice partition

export DESIGN_NAME = bsar_slice
include $(BSAR_FLOW)/common/platform.mk

# Floorplan
# Outline at RTL freeze: the frozen slice's cells and macros (6,393 + 5,618 um2, sign-off run
# R2) at 52% utilization, 518 rows tall, its width rounded to whole sites
export BSAR_FROZEN_AREA = 12011
export BSAR_UTILIZATION = 0.52
export BSAR_HEIGHT = 139.86
export BSAR_OUTLINE := $(shell awk 'BEGIN { site = 0.054; \
  printf "%.3f %s", int($(BSAR_FROZEN_AREA) / $(BSAR_UTILIZATION) / $(BSAR_HEIGHT) / site + 0.5) * site, $(BSAR_HEIGHT) }')
export DIE_AREA = 0 0 $(BSAR_OUTLINE)
export CORE_AREA = $(DIE_AREA)
export MAX_ROUTING_LAYER = M6

# Keep-out beside the memories
# The memories' pins line one long edge on M4, and with the stock 2 um the global route overflowed
# by a track or two at those edges; 3 um leaves the wires room to reach them.
export MACRO_ROWS_HALO_X = 3

# The read path from all four banks to the shim pins fills the band south of the banks more than
# the write path fills the north band, and the global route overflowed there by a track or two.
# The banks stand this far (um) above mid height, which gives the south band 8 more rows.
export BSAR_BANK_LIFT = 4.32

# No cell farther than this (um) from the nearest strap of either supply on its row
# (flow/common/rails.tcl): with the rows alone within the platform's 5.4 um reach, a leaf clock
# buffer at a row end dropped 0.82% on VSS (run R5), over the 0.5% that a partition may drop.
export BSAR_RAIL_CELL_REACH = 2.5

include $(BSAR_FLOW)/common/place.mk
include $(BSAR_FLOW)/common/cts.mk
include $(BSAR_FLOW)/common/route.mk
