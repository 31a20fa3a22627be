# ============================================================================
# post_grt.tcl : slack on global routes, reserve released
# ============================================================================

source $::env(PROJECT)/flow/slack.tcl

unset_clock_uncertainty -setup [reserve_clock_pins]
write_corner_slack $::env(REPORTS_DIR)/slack.txt grt
write_reserve_slack $::env(REPORTS_DIR)/slack.txt grt
