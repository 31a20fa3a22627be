# ============================================================================
# top_post_final.tcl : routed slack, clock trees and supply drop
# ============================================================================

source $::env(PROJECT)/flow/slack.tcl
source $::env(PROJECT)/flow/top_clocks.tcl

# ----------------------------------------------------------------------------
# Slack on extracted wires
# ----------------------------------------------------------------------------
# The stock report reads the SPEF once for all corners, which leaves fast
# hold a few ps off sign-off's. Each corner reads it again here.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
write_corner_slack $::env(REPORTS_DIR)/slack.txt final

write_report $::env(REPORTS_DIR)/6_clock_tree.rpt {
  report_tree_balance
  report_sram_hold_buffers
  report_design_area
}

# ----------------------------------------------------------------------------
# Supply drop
# ----------------------------------------------------------------------------
# Fed at the bump feed points that sign-off also uses. The SRAMs draw the
# powers of the locked limits, and the partition its own final report's at
# SS, in place of what their views give.
source $::env(BUMPS_TCL)

set macro_watts {fakeram_256x64 4.5e-3 fakeram7_128x64 2.0e-3 txu_front 47.3e-3}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_watts $master]} continue
  set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_watts $master] -corner slow
}
write_report $::env(REPORTS_DIR)/6_ir_drop.rpt {
  foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow -vsrc $::env(REPORTS_DIR)/bumps_$net.csv \
      -voltage_file $::env(REPORTS_DIR)/ir_$net.csv
  }
}
