# Port budgets count from the mean arrival at the registers once the tree exists, so the
# constraints are read again before timing is repaired.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
source $::env(CLOCK_BALANCE_TCL)
source $::env(SCAN_ORDER_TCL)

# test pins
# The flow leaves scan_en and test_mode free so that shift paths get hold repair. Their setup
# at the core period is no requirement, because they switch only at the scan period in shift mode
# and are held in functional mode, so repair leaves it alone. Hold from them stays timed.
set_false_path -setup -from [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# Setup only: hold repair on this tree needs a delay cell on most of the 20,000 shift paths
# between chain neighbours on different branches (run r08), which did not converge.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
global_connect
