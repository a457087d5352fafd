# Setup is repaired here, before the tree, so that the first placement shows which paths the
# RTL has to shorten; hold waits for the propagated clocks.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
