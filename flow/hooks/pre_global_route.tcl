# ============================================================================
# pre_global_route.tcl
# Per-layer capacity for global routing
# ============================================================================
# Capacity that the detailed router can use. M2 carries the rails and the
# pin access of every cell, and M3 the access to M2, so both keep half and a
# third of their tracks spare. M4 keeps a fifth for the macros' pin edges.
# With 0.30 and 0.20 on M2 and M3 the guides of run r07 ran through capacity
# that the detailed router could not use, and it left 28,943 violations
# after its first iteration, most of them on M2 and M3. M5 to M7 carry no
# pins, and the grid's straps are already taken off their capacity, so they
# keep none spare: over the banks M6 is the only horizontal layer, and with
# 10% kept spare there global routing ended with 33 overflows on M6 over
# the banks after 30 congestion iterations (run r10, first attempt).
set_global_routing_layer_adjustment M2    0.50
set_global_routing_layer_adjustment M3    0.35
set_global_routing_layer_adjustment M4    0.20
set_global_routing_layer_adjustment M5-M7 0.00

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
