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

# Timing repair at global route is left to the ECO on the routed database
# (flow/scripts/eco.tcl), which reads extracted parasitics instead of
# estimates, so that the router's guides are not reworked twice.
export SKIP_INCREMENTAL_REPAIR = 1

# Detailed routing runs to convergence, with the router's own iteration
# limit.
