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
# LVT gives the flops and ties. SLVT is there for the clock buffers
# (cts.mk), the resizer and the slowest cones; its share is held below 25%
# of cells.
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

# Memories become registers word by word before synthesis proper
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/hooks/synth_canonicalize.tcl

# kvc_clock_gate instantiates ICGx1_ASAP7_75t_L directly. ICG* stays in
# DONT_USE_CELLS, so synthesis keeps the cell as written and never infers
# one. The clock tree stage resizes every gate (clock_gate_split.tcl).

# ----------------------------------------------------------------------------
# Later stages
# ----------------------------------------------------------------------------
# Each stage's settings live in a file of their own, so that a change to one
# reruns only that stage and those after it.
include $(FLOW_DIR)/repair.mk
include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
