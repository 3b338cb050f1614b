# ============================================================================
# route.mk
# Routing layers and hooks
# ============================================================================

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/hooks/pre_global_route.tcl

# The flow's design and timing repair runs on the global routes' parasitics,
# before detailed routing. Run r10 left it to the ECO on the routed database,
# which could not add cells there; the routed database then missed setup by
# 70.1 ps and the slew limit on 202 pins that the global routes already
# showed (-59.2 ps). The ECO keeps the metal-free SLVT swap
# (flow/scripts/eco.tcl).
export SKIP_INCREMENTAL_REPAIR = 0

# Detailed routing runs to convergence, with the router's own iteration
# limit.
