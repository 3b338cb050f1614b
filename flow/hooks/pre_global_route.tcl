# ============================================================================
# pre_global_route.tcl
# Per-layer capacity for global routing
# ============================================================================
# M2 also carries the rails and most pin access, so it keeps the most spare
# capacity. At 0.50, 0.35 and 0.20 the first pass overflowed 16,968 times,
# 13,259 on M4 at the spine, against 5,802 at the values below (run r03).
set_global_routing_layer_adjustment M2    0.30
set_global_routing_layer_adjustment M3    0.20
set_global_routing_layer_adjustment M4-M7 0.10

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
