# ============================================================================
# floorplan.mk
# Outline and macros of the eight-bank derivative
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Outline from the first synthesis (specification 14.3). The scan netlist with
# its taps takes 32,693 um2, 23,397 um2 of it in the ten macros, so 53%
# starting utilization needs a core of about 61,690 um2. At 1.5:1 that is
# 751 rows (202.77 um) by 5,634 sites (304.236 um). The two bank rows take
# 168 um of the height, which leaves a spine of about 34.6 um, and the two
# bank columns with the center take 211 um of the width, which leaves about
# 46.6 um each for the west and east regions. The die adds 2.16 um a side:
# 308.556 x 207.09 um, 63,899 um2.
export CORE_AREA = 2.16 2.16 306.396 204.93
export DIE_AREA  = 0 0 308.556 207.09

export MACRO_PLACEMENT_TCL = $(NB8_FLOW_DIR)/scripts/macro_place.tcl
