# ============================================================================
# floorplan.mk
# Outline, macros, power grid and pins
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Outline at RTL freeze (specification 12.1 and 13.5). The two bank rows
# (2 x 84 um), the 20 um spine and the row grid fix the height at 188.19 um
# (697 rows). The width is the three bank columns with their channels and
# the 34 um center, 178.0 um, plus west and east regions of 45.2 um each:
# 268.49 um (4,972 sites). The core is 50,527 um2, 53.0% for the 26,786 um2
# of the scan netlist, and the die is 272.81 x 192.51 um, 52,518 um2.
export CORE_AREA = 2.16 2.16 270.648 190.35
export DIE_AREA  = 0 0 272.808 192.51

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
