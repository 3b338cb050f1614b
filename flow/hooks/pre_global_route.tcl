# ============================================================================
# pre_global_route.tcl
# Per-layer capacity for global routing
# ============================================================================
# M2 also carries the rails and most pin access, and M3 the escape from the
# dense channel registers, so both keep more spare capacity. The upper
# layers carry the long buses across the macros.
set_global_routing_layer_adjustment M2    0.50
set_global_routing_layer_adjustment M3    0.35
set_global_routing_layer_adjustment M4-M7 0.20

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
