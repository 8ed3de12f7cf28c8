# After the power grid: rail feeds, then the pins

source $::env(BSAR_FLOW)/common/rails.tcl
source $::env(BSAR_FLOW)/common/pins.tcl
