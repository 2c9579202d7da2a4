source flow/checks.tcl
check_supply_pins
check_supply_grid
check_constrained

# Setup repair waits for the tree, against propagated clocks. A repair here
# ran for more than 15 minutes on the first of 756 failing endpoints (run
# route-1), so the placed figure is that of the flow's buffering and sizing.
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/3_placed.rpt w]
puts $report [format "worst setup slack %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "total negative slack %.1f ns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $report
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew}
