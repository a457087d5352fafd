# design repair on the global route
# The flow's own repair after global routing also repairs hold with both corners loaded, where the
# carrier clocks take the slow latency up to their gates at the fast corner too. Slew, capacitance,
# fanout and setup are repaired here, and hold after the stage, in a session for each corner.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# setup
estimate_parasitics -global_routing
repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

check_placement -verbose
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
