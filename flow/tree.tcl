source flow/legalize.tcl

set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/clock_balance.tcl
detailed_placement

# Port budgets count from the mean clock arrival at the registers, which the
# SDC finds only once the tree is balanced, so it is read again before repair.
set ::clock_tree_built 1
source $::env(PTRK_SDC)
estimate_parasitics -placement
write_db $::env(RESULTS_DIR)/4_1_tree.odb
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/4_repaired.rpt w]
puts $report [format "worst setup slack %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "total negative slack %.1f ns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "worst hold slack %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $report
