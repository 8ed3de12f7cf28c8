# Slice partition

export DESIGN_NAME = bsar_slice
include $(BSAR_FLOW)/common/platform.mk

# Floorplan
# Width and height in um, set at RTL freeze from the synthesized area at 52% utilization.
export BSAR_OUTLINE = 163 139.86
export DIE_AREA = 0 0 $(BSAR_OUTLINE)
export CORE_AREA = $(DIE_AREA)
export MAX_ROUTING_LAYER = M6

include $(BSAR_FLOW)/common/place.mk
