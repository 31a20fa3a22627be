# ============================================================================
# keep_registers.tcl : hold unloaded registers through dead logic removal
# ============================================================================

# KEEP_REGISTERS names registers that the RTL keeps for a later ECO. They
# drive nothing yet, so the floorplan's dead logic removal would take them
# and their input cones. The scan swap clears the flag when it makes every
# flop anew, so the tree builder and repair see them as plain registers.
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
  foreach pattern $::env(KEEP_REGISTERS) {
    if {[string match $pattern [$inst getName]]} {
      $inst setDoNotTouch 1
      incr kept
      break
    }
  }
}
puts "Kept registers: $kept"
