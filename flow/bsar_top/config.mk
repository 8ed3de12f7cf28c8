# Top level: the strip of four slices and the ingress, with the channels between them

export DESIGN_NAME = bsar_top
include $(BSAR_FLOW)/common/platform.mk

# Partition views
PARTITIONS = bsar_slice bsar_ingress
export ADDITIONAL_LEFS += $(foreach part,$(PARTITIONS),$(BSAR_BUILD)/$(part)/views/$(part).lef)
# Models with their clock tree paths lengthened for the tree builder (flow.mk, TREE_VIEWS)
export ADDITIONAL_LIBS += $(foreach part,$(PARTITIONS),$(BSAR_BUILD)/bsar_top/tree_views/$(part)_slow.lib)
export SLOW_LIB_FILES += $(foreach part,$(PARTITIONS),$(BSAR_BUILD)/bsar_top/tree_views/$(part)_slow.lib)
export FAST_LIB_FILES += $(foreach part,$(PARTITIONS),$(BSAR_BUILD)/bsar_top/tree_views/$(part)_fast.lib)
export ADDITIONAL_GDS += $(foreach part,$(PARTITIONS),$(BSAR_BUILD)/$(part)/final.gds)

# Floorplan
# The outline follows from the partitions and the channels (um). The partitions stand flush with
# the east edge, and 5.4 um (20 rows, one pitch of the M5 and M6 straps) above the south edge:
# the shim ports need buffers of the top's own between their pins and the slices' (sign-off's
# electrical check asks for a buffer at each port that switches, and 1,233 ports met partition pins
# or logic directly in run T7). With 8 rows the global route of the south margin overflowed, up to
# 164% under slice 3 (run T8); with 16 the partitions' M6 straps fell between the top's, and their
# M6-M7 vias left 40 cut-spacing and 5 metal-spacing faults at the partitions' edges (run T11).
export BSAR_WEST_CHANNEL = 12
export BSAR_NORTH_CHANNEL = 12
export BSAR_VERTICAL_CHANNEL = 10
export BSAR_SOUTH_MARGIN = 5.4
export BSAR_EAST_MARGIN = 0
# The flow's first outline only: flow/common/floorplan.tcl draws the real one from the partitions'
# abstracts and the channels above.
export DIE_AREA = 0 0 775.71 157.14
export CORE_AREA = $(DIE_AREA)
export MAX_ROUTING_LAYER = M7

# Every port gets a buffer of its own (the flow's buffer_ports, and flow/common/cts_pre.tcl for the
# ports that it leaves out), which no repair may take out again
export BSAR_KEEP_PORT_BUFFERS = 1

# Slices' registers this much (ps, SS) after the top's mean (flow/common/cts_post.tcl). At 20 ps
# the slices stood 25 to 37 ps after the top's registers in flat timing (layout T21), whose port
# budgets count from the mean of all registers and so stood 30 ps later than the top's own: the
# grants missed setup there by 22.7 ps and the credit outputs hold by 5.5 ps, while the top's own
# timing met both. At 0 the two references stood closer (T28), but with six write-buffer cells the
# slices' registers stood 14.5 to 20.3 ps early at SS in flat timing (W1), which missed setup on the
# block outputs by 2.8 ps and hold on the cell inputs by 0.8 ps. At 12 flat timing met (W2).
export BSAR_PARTITION_LATE_PS = 12

include $(BSAR_FLOW)/common/place.mk
include $(BSAR_FLOW)/common/cts.mk
include $(BSAR_FLOW)/common/route.mk

# Global route: no repair inside the stage. Its session reads the partition models lengthened for
# the tree builder and both corners at once; in run T5 its hold repair put 721 buffers in, five of
# them on the credit outputs, whose hold has 130 ps to spare in the models as written, and those
# cost their setup. The routed top is repaired one corner a session instead (flow.mk).
export SKIP_INCREMENTAL_REPAIR = 1
