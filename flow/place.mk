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

# The free core is about 31,100 um2 (the core less the macros and their
# halos), and the cells take about 10,700 um2 once the tree and the repairs
# are in, a third of it. Run r07 packed them at 0.60 into a quarter of the
# core, and detailed routing then failed on M2 and M3 pin access where they
# were packed. Two sites of padding on each side in global placement count
# every cell about 37% larger, and 0.55 then spreads them over about 70% of
# the free core. One site on each side in detailed placement keeps a
# 0.108 um gap between cells, so the M2 pin access of neighbours does not
# meet at their common edge.
export PLACE_DENSITY                     = 0.55
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/hooks/post_global_place.tcl
