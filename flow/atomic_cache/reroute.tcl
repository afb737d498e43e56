# Top global route after repair

# Route every net again once the repairs are in
# The repairs at global route add about 3,500 buffers, and their incremental routes left up to
# 3,900 tracks over the adjusted capacity in the upper strip. A whole route with 200 rounds of
# rip-up leaves a few tracks, on gcell edges beside the M2-to-M7 via stacks of the grid.
global_route -congestion_iterations 200 -congestion_report_file $::env(REPORTS_DIR)/congestion_rerouted.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
