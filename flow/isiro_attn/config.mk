export DESIGN_NAME = isiro_attn
export DESIGN_NICKNAME = isiro_attn
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# the tile enters as a black box and is linked to the abstract of its placed
# database, one Liberty view for each corner
export RTL_DIR ?= rtl
export VERILOG_FILES = $(wildcard $(RTL_DIR)/*.sv)
export SYNTH_BLACKBOXES = attn_tile
export SDC_FILE = constraints/isiro_attn_flow.sdc
# read again after the clock tree, when the flow has unset SDC_FILE
export FLOW_SDC := $(abspath constraints/isiro_attn_flow.sdc)
export TILE_VIEWS ?= build/attn_tile/results/asap7/attn_tile/base
export ADDITIONAL_LEFS = $(TILE_VIEWS)/attn_tile.lef
export SLOW_BLOCK_LIBS = $(TILE_VIEWS)/attn_tile_slow.lib
export FAST_BLOCK_LIBS = $(TILE_VIEWS)/attn_tile_fast.lib
export ADDITIONAL_GDS = $(TILE_VIEWS)/6_final.gds

# wire parasitics
# The platform's per-layer RC gives M5 0.172 fF/um, where the routed tile
# extracts 0.106 (M4 0.150 for 0.189, M6 0.128 for 0.176). On it, the top's
# column registers read a median clock arrival of 1,130 ps at global route
# against a mean of 1,007.5 ps on a routed top, and the tile's clock gates
# came out 37 to 56 ps earlier once routed, unevenly by gate. The top's
# estimates take the values fitted to the routed tile's extraction
# instead (992 ps at global route).
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/isiro_attn/layer_rc.tcl

# floorplan
include $(FLOW_DIR)/floorplan.mk
export DIE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA = $(CORE_INSET_X) $(CORE_INSET_Y) $(call calc,$(TOP_WIDTH) - $(CORE_INSET_X)) $(call calc,$(TOP_HEIGHT) - $(CORE_INSET_Y))
export FOOTPRINT_TCL = $(FLOW_DIR)/isiro_attn/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/isiro_attn/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/isiro_attn/tiles.tcl
export MACRO_PLACE_HALO = 0.864 0.864
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/isiro_attn/blockages.tcl
export MACRO_ROWS_HALO_X = $(CHANNEL_WIDTH)
export MACRO_ROWS_HALO_Y = 0
export MAX_ROUTING_LAYER = M7

# power grid
export PDN_TCL = $(FLOW_DIR)/isiro_attn/pdn.tcl

# placement
export PLACE_DENSITY = 0.66
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/isiro_attn/global_place.tcl
# tile chain length, only to balance the top's chains
export TILE_CHAIN_LENGTH = 685
export POST_RESIZE_TCL = $(FLOW_DIR)/isiro_attn/resize.tcl
# The RTL still misses the clock on thousands of endpoints, so setup repair
# works on the worst tenth of them to bound its run time.
export TNS_END_PERCENT = 10
# Placement improvement after legalization ignores the band's soft
# blockages and pulled 50 to 100 cells of logic into it after their repeaters
# had been built, which left 700 ps paths. The top is legalized only.
export ENABLE_DPO = 0
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/isiro_attn/detail_place.tcl
# Routed slews at the slow corner came out up to a third above the placement
# estimate in run 8 (430 ps on register-file inputs against 320), so repair
# aims below the limit.
export SLEW_MARGIN = 30

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/isiro_attn/final_rc.tcl

# clock tree
# A trunk along the band feeds the column's tree and, through a tree of
# their own, the tiles' clock pins, with a delay on one side that clocks the
# column's registers the tile's insertion after the tile pins.
export PRE_CTS_TCL = $(FLOW_DIR)/isiro_attn/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/isiro_attn/cts.tcl

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/isiro_attn/global_route.tcl

# Setup and hold are repaired once the tree is built. Repair after global
# routing is left out of this pass to bound its run time, since global
# routing alone took 35 minutes.
export POST_CTS_REPAIR = 1
export SKIP_INCREMENTAL_REPAIR = 1
# Slew is repaired again once the tree is built, because the port nets of
# the band were left unbuffered at placement (see the SDC). Setup repair is
# bounded, since it stalled on the tiles' reset inputs for over ten minutes.
export POST_CTS_REPAIR_DESIGN = 1
export POST_CTS_SETUP_ITERATIONS = 300
# Hold repair after the tree stopped at -100 ps on the scratchpad inputs in
# run 10; chains of buffers ahead of the endpoints that it leaves
# (flow/isiro_attn/hold_fix.tcl) close them, from run 11 on.
export TOP_HOLD_CHAINS ?= 1

# repair on the routed database (make top-eco)
# Repairs that add cells are left out until the stage's detailed routing
# completes on the top: on run 8 it stopped on DRT-1231, and on run 11 the
# router stopped there again after the wires of 112,130 nets had been
# removed around 2,702 new cells. By default the stage swaps Vt in place.
export ECO_SETUP_ITERATIONS ?= 0
export ECO_HOLD_REPAIR ?= 0
export ECO_SLEW_REPAIR ?= 0
# DRT-1231 retries, each after removing the wires of the net named
export ECO_ROUTE_RETRIES = 20
# every signal net routed again after the edits, from a fresh global route
export ECO_REROUTE_ALL ?= 0
# with incremental routing, the nets of cells within a bin of a changed cell
# are routed again too (1), or only those of the changed cells (0)
export ECO_NEIGHBOURS ?= 1
# global routing of the touched nets: incremental, or the whole block (full)
export ECO_GLOBAL_ROUTE ?= incremental
# nets split for slew: within this many ps of the limit, groups of this size
export ECO_SPLIT_MARGIN ?= 0
export ECO_SPLIT_GROUP ?= 8
# useful skew ahead of the repairs (flow/isiro_attn/skew.tcl): registers
# short of ECO_SKEW_TARGET get up to ECO_SKEW_MAX_STAGES buffers of about
# ECO_SKEW_STEP ps each ahead of their clock pins, keeping
# ECO_SKEW_OUT_KEPT ps of setup on the paths that they launch and
# ECO_SKEW_HOLD_KEPT ps of hold at their data pins for the hold repair
export ECO_SKEW ?= 0
export ECO_SKEW_APPLY ?= 1
export ECO_SKEW_TARGET = 10
export ECO_SKEW_STEP = 20
export ECO_SKEW_MAX_STAGES = 4
export ECO_SKEW_OUT_KEPT = 15
export ECO_SKEW_HOLD_KEPT = 10
# registers at these ports stay within ECO_SKEW_PORT_LIMIT ps after the
# mean clock arrival at SS
export ECO_SKEW_PORTS = sp_* me_* apb_p*
export ECO_SKEW_PORT_LIMIT = 45
# hold room counted without the register's own loop
export ECO_SKEW_OWN_LOOPS ?= 0
# Setup on the routed top is taken up by swapping LVT cells to SLVT, which
# leaves placement and wires as they are (flow/isiro_attn/vt_swap.tcl). The
# target allows for the difference between the flow's extraction and the
# sign-off parasitics. The hold guard keeps fast cells off paths that are
# near their hold limit at the fast corner.
export ECO_VT_SWAP ?= 1
export ECO_VT_TARGET = 15
export ECO_VT_HOLD_GUARD = 25
export ECO_VT_HOLD_FLOOR = 12
export ECO_VT_ROUNDS = 8
export ECO_VT_SLEW_MARGIN = 10
