# Kit, corners and views common to every level

export PLATFORM = asap7
export FLOW_VARIANT = base

# Threshold voltages
# RVT gives the flops, clock buffers, taps and fillers. Synthesis and repair may use LVT and SLVT.
export ASAP7_USE_VT = RVT LVT SLVT

# Memory views
MEMORY_DIR = $(FLOW_HOME)/platforms/asap7
MEMORIES = fakeram_256x128 fakeram7_256x32 fakeregfile_64x64
MEMORY_LEFS = $(foreach memory,$(MEMORIES),$(MEMORY_DIR)/lef/$(memory).lef)
MEMORY_LIBS = $(foreach memory,$(MEMORIES),$(MEMORY_DIR)/lib/NLDM/$(memory).lib)
export ADDITIONAL_LEFS += $(MEMORY_LEFS)
export ADDITIONAL_LIBS += $(MEMORY_LIBS)

# Corners
# The stock flow times one corner. It gets the slow one for setup and the fast one for hold,
# each with the memories' views, which exist at the typical corner only.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS)

# Netlist and constraints from outside the stock flow
export SYNTH_NETLIST_FILES = $(BSAR_NETLIST)
export SDC_FILE = $(BSAR_SDC)

# Tracks and layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4

# Memory keep-out: rows stop 2 um short of each macro, which leaves room for hold buffers at its
# pins and keeps the grid's macro vias clear of cells.
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO = 2 2

# Farthest a row end may lie from the M5 straps that feed its rails (um): one strap pitch
export BSAR_RAIL_REACH ?= 5.4
export BSAR_M5_OFFSET ?= 0.3

# Hooks
export FOOTPRINT_TCL = $(BSAR_FLOW)/common/floorplan.tcl
export POST_FLOORPLAN_TCL = $(BSAR_FLOW)/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(BSAR_FLOW)/common/macros.tcl
export PDN_TCL = $(BSAR_FLOW)/common/pdn.tcl
export POST_PDN_TCL = $(BSAR_FLOW)/common/post_pdn.tcl

# Reports
export SKIP_REPORT_METRICS = 1
