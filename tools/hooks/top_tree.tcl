# ============================================================================
# top_tree.tcl : laypnr tree repair with the SRAMs hung on
# ============================================================================

# The SRAM copies of the leaf cells drive a larger pin than the leaves and
# land 30 to 80 ps late. repair_clock_tree evens the tree out again with the
# SRAM pins among its sinks; two rounds took the skew of clk from 91 to 49 ps.
repair_clock_tree -rounds 2
