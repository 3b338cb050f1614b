# ============================================================================
# floorplan_nb8_m1.mk
# Derivative's flow settings with signals let onto M1
# ============================================================================

include nb8/flow/config.mk

# The derivative routes signals on M2 to M7 only
export MIN_ROUTING_LAYER = M1
