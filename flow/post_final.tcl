# ============================================================================
# post_final.tcl : routed slack, clock tree and supply drop
# ============================================================================

source $::env(PROJECT)/flow/slack.tcl

# ----------------------------------------------------------------------------
# Slack on extracted wires
# ----------------------------------------------------------------------------
# The stock report reads the SPEF once for all corners, which leaves fast
# hold a few ps off sign-off's. Each corner reads it again here.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
write_corner_slack $::env(REPORTS_DIR)/slack.txt final
write_reserve_slack $::env(REPORTS_DIR)/slack.txt final

write_report $::env(REPORTS_DIR)/6_clock_tree.rpt {
  report_clock_latency -digits 1
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
  report_design_area
}

# ----------------------------------------------------------------------------
# Supply drop
# ----------------------------------------------------------------------------
# The top feeds the partition over its M7 straps, so the straps are the
# sources here, as in sign-off.
write_report $::env(REPORTS_DIR)/6_ir_drop.rpt {
  foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type STRAPS
  }
}
