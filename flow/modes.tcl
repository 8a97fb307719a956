# Functional and shift constraints, each as a mode with a slow and a fast scene

# Port budgets follow the tree, so the constraints are read afresh once the
# clocks are propagated. Shift gets a mode of its own because it times rst_n,
# which the functional mode leaves out of hold, and the scan ports. The first
# named mode replaces the one that the flow loaded, and drops its constraints.
set ::clock_tree_built 1
set_mode func
read_sdc -mode func $::env(FLOW_FUNC_SDC)

set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc -mode shift $::env(FLOW_SHIFT_SDC)

# The flow writes the constraints of the mode that commands work in
set_mode func
