# ============================================================================
# top_post_grt.tcl : slack and clock balance on global routes
# ============================================================================

source $::env(PROJECT)/flow/slack.tcl
source $::env(PROJECT)/flow/top_clocks.tcl

unset_clock_uncertainty -hold [sram_clock_pins]
write_corner_slack $::env(REPORTS_DIR)/slack.txt grt
write_report $::env(REPORTS_DIR)/5_grt_tree.rpt {
  report_tree_balance
  report_sram_hold_buffers
  report_design_area
}
