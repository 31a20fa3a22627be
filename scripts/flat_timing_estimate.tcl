# ============================================================================
# flat_timing_estimate.tcl : top netlist and wire estimate before routing
# ============================================================================

set out $::env(FLAT_ESTIMATE_DIR)

if {[catch {

    foreach library $::env(FLAT_LIBS) { read_liberty $library }
    read_db $::env(FLAT_TOP_DB)
    write_verilog $out/$::env(FLAT_TOP).v

    # Wires are estimated from the placement with the flow's own values.
    source $::env(PROJECT)/flow/setRC.tcl
    estimate_parasitics -placement -spef_file $out/$::env(FLAT_TOP).spef

} error]} {
    puts "flat_timing_estimate: $error"
    exit 1
}
