# ============================================================================
# post_cts.tcl : port budgets from the built tree, then repair
# ============================================================================

source $::env(PROJECT)/flow/slack.tcl
source $::env(PROJECT)/flow/scan_restitch.tcl
source $::env(PROJECT)/flow/hold_cells.tcl

# ----------------------------------------------------------------------------
# Constraints against the tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(POST_CTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
file delete $::env(REPORTS_DIR)/slack.txt
write_corner_slack $::env(REPORTS_DIR)/slack.txt tree

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup $::env(RESERVE_UNCERTAINTY) [reserve_clock_pins]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_corner_slack $::env(REPORTS_DIR)/slack.txt cts

# ----------------------------------------------------------------------------
# Clock tree report
# ----------------------------------------------------------------------------
write_report $::env(REPORTS_DIR)/4_cts_tree.rpt {
  report_clock_latency -digits 1
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
  report_design_area
}
