# ============================================================================
# place.mk
# Global and detailed placement settings
# ============================================================================

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Timing driven, because the merge loop and the macro read paths cross the
# core and set the clock. Routability driven, because both 512-bit streams
# meet the bank channels and the spine, where the macros leave little room.
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Cells fill about a quarter of the free core. A density of 0.60 keeps the
# pipeline stages compact near their macros instead of spreading them out.
export PLACE_DENSITY = 0.60

export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/hooks/post_global_place.tcl
