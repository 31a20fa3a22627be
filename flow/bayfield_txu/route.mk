# ============================================================================
# route.mk : routing, fill and final settings of the bayfield_txu top
# ============================================================================

include $(PROJECT)/flow/bayfield_txu/cts.mk

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Clock trunks run on M5 to M7, as the wire estimates assume.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT)/flow/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/top_post_grt.tcl

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
export OR_SEED = 1

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------
export ADDITIONAL_GDS        = $(BUILD)/txu_front/final/final.gds
export PWR_NETS_VOLTAGES     = VDD 0.63
export GND_NETS_VOLTAGES     = VSS 0.0
export BUMPS_TCL             = $(PROJECT)/flow/top_bumps.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT)/flow/top_post_final.tcl
