# Modes of the layout's own timing, once the clock tree stands
# The first mode that is named takes the place of the default one, so the layout constraints are
# read again into it. BIST mode times the collars' test paths into the memories, and shift mode the
# ports that the other modes hold still (bist_mode); each mode gets both corners, so that every
# repair covers all six scenes. The layout constraints keep the port budgets against the tree.
set ::clock_tree_built 1
set_mode func
source $::env(BSAR_FLOW_SDC)
set_propagated_clock [all_clocks]
foreach mode {bist shift} {
  read_sdc -mode $mode $::env(BSAR_CONSTRAINTS)/$mode.sdc
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
}
set_mode func
