# Tool commands and flags for each step of the flow

# Threads
# Every tool gets the same fixed count, so that runs repeat exactly. Four leave room for a sign-off
# run at -j 4 beside the layout of the next level within the eight cores that the project takes.
TOOL_THREADS := 4

# Synthesis
SYNTH_EXE := gatesyn
SYNTH_SCRIPT := $(BSAR_ROOT)/tools/synth.tcl
SYNTH_RUN = $(SYNTH_EXE) $(SYNTH_SCRIPT)
SYNTH_ENV = BSAR_THREADS=$(TOOL_THREADS)

# Floorplan, placement and timing
# The router runs the stock flow's stages and reads OpenROAD's Tcl.
PNR_EXE := /usr/local/bin/laypnr
PNR_RUN = $(PNR_EXE) -exit -no_init -no_splash -threads $(TOOL_THREADS)
FLOW_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOOL_THREADS)

# Checked runs stop at anything dropped or guessed, such as a constraint that matches nothing,
# and end with the status of the checks that the script names.
PNR_CHECKED_RUN = $(PNR_EXE) --no-guess -exit -no_init -no_splash -threads $(TOOL_THREADS)

# Pictures
# The router draws none, so the open OpenROAD reads the placed DEF.
IMAGE_EXE := openroad
IMAGE_RUN = QT_QPA_PLATFORM=offscreen $(IMAGE_EXE) -exit -no_init -no_splash -threads $(TOOL_THREADS)
