# ============================================================================
# fastroute.tcl
# Routing layers and placement-time congestion model
# ============================================================================

# Signals on M2 to M7, clocks on M5 to M7, M8 and M9 kept for the grid
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Mild uniform derating while cells are placed. The per-layer values for
# routing are set just before global routing, since the placer inflates
# cells against them.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
