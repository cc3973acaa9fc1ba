# Timing repair after the antenna repair, then the changed nets routed again
# The flow repairs setup and hold before the antenna repair, whose diodes and
# jumpers on long nets cost some paths up to 0.3 ns. Setup is repaired again
# with the routes estimated, and the hold misses that either repair leaves
# get delay cells.
source flow/fts_top/hold_mend.tcl
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper -setup
mend_hold $::env(HOLD_SLACK_MARGIN) global_routing
detailed_placement
global_route -end_incremental
