# ============================================================================
# top_pre_grt.tcl : SRAM clock taps on global routes, delay cells
# ============================================================================
#
# The clock stage chooses each SRAM gate's tap on wires estimated from the
# placement, on which the macros' arrivals came out up to 25 ps away from
# those of the extracted layout. Here the design is routed globally once,
# each gate is moved again on those routes, and the stage then routes and
# repairs as it would have, with the taps in place.

source $::env(PROJECT)/flow/pre_grt.tcl
source $::env(PROJECT)/flow/slack.tcl
source $::env(PROJECT)/flow/top_clocks.tcl

set_propagated_clock [all_clocks]
pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
write_report $::env(REPORTS_DIR)/5_grt_sram_clocks.rpt {
  tune_sram_clocks $::env(SRAM_CLOCK_RADIUS) 6 1
  check_sram_clocks
}
