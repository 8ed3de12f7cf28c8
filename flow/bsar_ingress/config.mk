# Ingress partition

export DESIGN_NAME = bsar_ingress
include $(BSAR_FLOW)/common/platform.mk

# Floorplan
# Width and height in um, set at RTL freeze from the synthesized area at 52% utilization.
export BSAR_OUTLINE = 60 139.86
export DIE_AREA = 0 0 $(BSAR_OUTLINE)
export CORE_AREA = $(DIE_AREA)
export MAX_ROUTING_LAYER = M6

# Space between each column of elastic-buffer macros and its forward-bus edge
# At 8 um the core straps next to the columns' grids fell so that rows ended 5.4 um from a VDD
# strap on the outer side and 3.5 um on the inner side, and the clock buffers there dropped 0.9%.
# At 9.6 um every row end lies within 2.2 um of both straps.
export BSAR_INGRESS_OUTER_MARGIN = 9.6
export BSAR_RAIL_REACH = 3.0

include $(BSAR_FLOW)/common/place.mk
include $(BSAR_FLOW)/common/cts.mk
include $(BSAR_FLOW)/common/route.mk
