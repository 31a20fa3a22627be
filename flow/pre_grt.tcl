# ============================================================================
# pre_grt.tcl : delay cells for the global-route repair
# ============================================================================

source $::env(PROJECT)/flow/hold_cells.tcl
