# ============================================================================
# bad_routing.mk : partition settings routing signals up to M9
# ============================================================================
export DESIGN_NAME       = txu_front
export PLATFORM          = asap7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
