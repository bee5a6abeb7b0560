export DESIGN_NAME = attn_tile
export DESIGN_NICKNAME = attn_tile
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export RTL_DIR ?= rtl
include $(FLOW_DIR)/attn_tile/rtl.mk
export VERILOG_FILES = $(addprefix $(RTL_DIR)/,$(TILE_RTL_FILES))
export SDC_FILE = constraints/attn_tile_flow.sdc
# read again after the clock tree, when the flow has unset SDC_FILE
export FLOW_SDC := $(abspath constraints/attn_tile_flow.sdc)

# floorplan
include $(FLOW_DIR)/floorplan.mk
export DIE_AREA = 0 0 $(TILE_WIDTH) $(TILE_HEIGHT)
export CORE_AREA = $(CORE_INSET_X) $(CORE_INSET_Y) $(call calc,$(TILE_WIDTH) - $(CORE_INSET_X)) $(call calc,$(TILE_HEIGHT) - $(CORE_INSET_Y))
export FOOTPRINT_TCL = $(FLOW_DIR)/attn_tile/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan.tcl
export MAX_ROUTING_LAYER = M6

# power grid
export PDN_TCL = $(FLOW_DIR)/attn_tile/pdn.tcl

# placement
export PLACE_DENSITY = 0.66
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/resize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl
