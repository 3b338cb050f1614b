# ============================================================================
# floorplan.mk
# Outline, macros, power grid and pins
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Outline, from the first synthesis at six banks: 7,150 um2 of cells, about
# 8,100 um2 once the flops are scan flops, and 17,811 um2 of macros. At 53%
# that asks for 48,900 um2. The two bank rows (2 x 84 um) and a 14 um spine
# fix the height at 182.25 um (675 rows), so 1.5:1 gives 273.0 um of width,
# 49,760 um2 and 52% at the start.
export CORE_AREA = 2.16 2.16 275.184 184.41
export DIE_AREA  = 0 0 277.344 186.57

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
