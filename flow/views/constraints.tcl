# ============================================================================
# constraints.tcl : one mode's constraints as signed off
# ============================================================================

if {[catch {
  foreach library $::env(VIEWS_LIBS) {
    read_liberty $library
  }
  read_verilog $::env(VIEWS_NETLIST)
  link_design $::env(VIEWS_TOP)
  read_spef $::env(VIEWS_SPEF)

  # The budgets count from the routed tree's mean arrival, so the reference
  # pin that the constraints pick is written out as a fixed pin.
  set ::clock_tree_built 1
  source $::env(VIEWS_MODE_SDC)
  set_propagated_clock [all_clocks]

  write_sdc -digits 4 $::env(VIEWS_SDC)
} message]} {
  puts "Error: $message"
  exit 1
}
