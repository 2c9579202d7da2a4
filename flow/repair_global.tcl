# Slew and capacitance repair on the global route's estimates. The nets
# that the overflow sends round the macros are driven by single-strength
# gates, and their fix alone took the estimated setup from -5.85 to -3.22 ns
# (run route-15).
estimate_parasitics -global_routing
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
