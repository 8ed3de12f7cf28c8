# Ingress partition

export DESIGN_NAME = bsar_ingress
include $(BSAR_FLOW)/common/platform.mk

# Floorplan
# Outline at RTL freeze: the frozen ingress's cells and macros (2,372 + 2,224 um2, sign-off run
# R3) at 52% utilization, 518 rows tall, its width rounded to whole sites
export BSAR_FROZEN_AREA = 4596
export BSAR_UTILIZATION = 0.52
export BSAR_HEIGHT = 139.86
export BSAR_OUTLINE := $(shell awk 'BEGIN { site = 0.054; \
  printf "%.3f %s", int($(BSAR_FROZEN_AREA) / $(BSAR_UTILIZATION) / $(BSAR_HEIGHT) / site + 0.5) * site, $(BSAR_HEIGHT) }')
export DIE_AREA = 0 0 $(BSAR_OUTLINE)
export CORE_AREA = $(DIE_AREA)
export MAX_ROUTING_LAYER = M6

# Core straps and the elastic-buffer columns
# The M5 strap pairs (5.4 um pitch) start this far (um) from the west edge, which centres them in
# the outline: 63.18 um leaves 3.78 um over whole pitches, and at the grid's default 0.3 um the rows
# at the east edge ended 3.3 um from their nearest VSS strap. The west column stands at the outer
# margin and the east column six pitches (32.4 um) further on, so that both see the straps at the
# same offsets as the 60 um outline, where every row end lay within 2.2 um of both straps. The
# 3.18 um that the frozen outline adds go to the two outer margins beside the forward-bus edges.
export BSAR_M5_OFFSET = 1.74
export BSAR_INGRESS_OUTER_MARGIN = 11.05
export BSAR_INGRESS_COLUMN_PITCHES = 6
export BSAR_RAIL_REACH = 3.0

include $(BSAR_FLOW)/common/place.mk
include $(BSAR_FLOW)/common/cts.mk
include $(BSAR_FLOW)/common/route.mk
