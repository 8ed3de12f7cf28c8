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
export BSAR_INGRESS_OUTER_MARGIN = 8

include $(BSAR_FLOW)/common/place.mk
include $(BSAR_FLOW)/common/cts.mk
include $(BSAR_FLOW)/common/route.mk
