# ============================================================================
# floorplan.mk
# Outline, macros, power grid and pins
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Outline, from the first synthesis at six banks: 7,150 um2 of cells, 8,450
# um2 once the flops are scan flops, and 17,811 um2 of macros. The two bank
# rows (2 x 84 um) and a 20 um spine fix the height at 188.19 um (697 rows),
# and an aspect of 1.45 gives 272.97 um of width, 51,370 um2 and 51% at the
# start. A 14 um spine overflowed global routing on M4 at its west mouth
# (run r03), since the macros block M1 to M4 and leave only M6 to carry
# horizontal wires across the bank rows.
export CORE_AREA = 2.16 2.16 275.13 190.35
export DIE_AREA  = 0 0 277.29 192.51

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macro_place.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/hooks/post_floorplan.tcl
export FASTROUTE_TCL       = $(FLOW_DIR)/scripts/fastroute.tcl
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/set_rc.tcl

# Rows stop 1 um short of every macro, which keeps the macro pins and the
# supply vias at their edges clear of cells
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# ----------------------------------------------------------------------------
# Power grid and taps
# ----------------------------------------------------------------------------
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
export IO_PLACER_H          = M4 M6
export IO_PLACER_V          = M5 M7
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/io_pins.tcl
