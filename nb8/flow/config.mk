# ============================================================================
# config.mk
# OpenROAD flow settings for pongola_kvc_nb8
# ============================================================================

export NB8_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# The six-bank block's settings serve unchanged where they are not set
# again below. Its hooks and scripts find their own files through FLOW_DIR.
include $(NB8_FLOW_DIR)/../../flow/config.mk

export DESIGN_NAME     = pongola_kvc_nb8
export DESIGN_NICKNAME = pongola_kvc_nb8

include $(NB8_FLOW_DIR)/floorplan.mk
include $(NB8_FLOW_DIR)/cts.mk
