# ============================================================================
# floorplan_wrong_layers.mk
# Flow settings that break the routing and pin layer rules
# ============================================================================

export CORE_AREA = 2.16 2.16 275.184 184.41
export DIE_AREA  = 0 0 277.344 186.57

export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# Signals allowed onto M8 and M9, which carry only the power grid
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9

# Pins on the lower layers
export IO_PLACER_H = M2 M4
export IO_PLACER_V = M3 M5
