# ============================================================================
# config.mk
# OpenROAD flow settings for pongola_kvc on ASAP7
# ============================================================================

export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
DESIGN_JSON ?= $(PROJECT_DIR)/design.json

export DESIGN_NAME     = pongola_kvc
export DESIGN_NICKNAME = pongola_kvc
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
export VERILOG_FILES        := $(shell python3 $(FLOW_DIR)/scripts/rtl_files.py $(DESIGN_JSON) files)
export VERILOG_INCLUDE_DIRS := $(shell python3 $(FLOW_DIR)/scripts/rtl_files.py $(DESIGN_JSON) inc)

# The SDC sources common.sdc by a path from the project root, where every
# tool of the flow runs
export SDC_FILE  = $(PROJECT_DIR)/constraints/flow.sdc
export FLOW_SDC  = $(PROJECT_DIR)/constraints/flow.sdc

# ----------------------------------------------------------------------------
# SRAM macros
# ----------------------------------------------------------------------------
MACRO_NAMES = fakeram7_256x256 fakeram_256x64 fakeram7_256x32
MACRO_LIBS  = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
# LVT gives the flops, clock buffers and ties. SLVT is there for the
# resizer and for the slowest cones; its share is held below 25% of cells.
export ASAP7_USE_VT = LVT SLVT

# Synthesis maps at the slow corner, the one that sets the clock
export CORNER = WC

# The macros have a typical view only, so the same file serves both corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND     = slang
export ABC_CLOCK_PERIOD_IN_PS = 889

# The stock adder map (FAx1, HAxp5) and the generic ABC pass inside synth
# leave slow ripple structures at this clock. ABC maps every adder instead.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# kvc_clock_gate instantiates ICGx1_ASAP7_75t_L directly. ICG* stays in
# DONT_USE_CELLS, so the cell is kept as written and never inferred.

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

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export PRE_CTS_TCL  = $(FLOW_DIR)/hooks/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/hooks/post_cts.tcl

# One strong buffer throughout keeps the insertion delay under 350 ps over
# the 300 um core
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L

# The port budgets follow the built tree, so the repair runs in
# POST_CTS_TCL after the constraints are read again
export SKIP_CTS_REPAIR_TIMING = 1

# Hold repaired to 15 ps, for the difference between the flow's estimate
# and sign-off's extracted parasitics
export HOLD_SLACK_MARGIN  = 15
export SETUP_SLACK_MARGIN = 0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/hooks/pre_global_route.tcl
