# Port budgets count from the mean arrival at the registers once the tree exists, so the
# constraints are read again before timing is repaired.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
source $::env(CLOCK_BALANCE_TCL)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
