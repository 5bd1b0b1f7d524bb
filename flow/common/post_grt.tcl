# Repair on global routes, in place of the flow's own (SKIP_INCREMENTAL_REPAIR)
# The global route estimate of the tree is slower still than placement's (at the top, 302 ps of mean
# arrival at FF against 244 ps routed), and later where the clock runs longest, so hold waits for the
# routed layout here too. Slew, load and setup are repaired as the flow would.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
