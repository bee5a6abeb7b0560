FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
LEF = $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS = $(LEF)/asap7_tech_1x_201209.lef $(LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
            $(LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
TILE_RESULTS = build/attn_tile/results/asap7/attn_tile/base
TOP_RESULTS = build/isiro_attn/results/asap7/isiro_attn/base
# the top's final database: ecoh, the patch on the routed and SLVT-swapped
# top (top-eco, then top-eco-hold), routed again in full
TOP_VARIANT ?= ecoh
TOP_FINAL = build/isiro_attn/results/asap7/isiro_attn/$(TOP_VARIANT)

# Each level runs at a fixed thread count, so that its runs repeat exactly.
TILE_CORES ?= 6
TOP_CORES ?= 8
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile
TILE = $(ORFS) NUM_CORES=$(TILE_CORES) DESIGN_CONFIG=flow/attn_tile/config.mk WORK_HOME=build/attn_tile
TOP = $(ORFS) NUM_CORES=$(TOP_CORES) DESIGN_CONFIG=flow/isiro_attn/config.mk WORK_HOME=build/isiro_attn
REPORT = run RUN_SCRIPT=flow/report.tcl RUN_LOG_NAME_STEM=3_report REPORT_STAGE=3_place

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-finish tile-abstract tile-picture \
        top-synth top-floorplan top-place top-cts top-route top-finish top-eco top-eco-edit top-eco-route top-eco-patch top-eco-hold top-picture \
        top-gds top-abstract top-eco-run top-eco-edit-run top-eco-route-run top-eco-patch-run top-eco-hold-run top-eco-hold-route top-tile-master check-floorplan ci-flow clean-tile clean-top

# A stage runs again only when the content of its inputs, its command or a
# stage that it follows has changed (scripts/stage.py, stamps in
# build/stamps), so that make signoff takes up where an earlier run stopped.
# The repair stages' scripts are inputs of those stages alone.
STAGE = $(PYTHON) scripts/stage.py
PICTURE_SCRIPTS = flow/picture.py flow/picture.tcl
ECO_SCRIPTS = flow/isiro_attn/eco.tcl flow/isiro_attn/eco_route.tcl flow/isiro_attn/skew.tcl \
              flow/isiro_attn/vt_swap.tcl flow/isiro_attn/eco_trim.tcl flow/isiro_attn/strap_trim.tcl flow/isiro_attn/eco_detail_route.tcl flow/isiro_attn/route_check.tcl $(ECOR_SCRIPTS)
# scripts of the routed repair (ecor) alone
ECOR_SCRIPTS = flow/isiro_attn/eco_prepare.tcl flow/isiro_attn/eco_fill.tcl flow/isiro_attn/eco_fastroute.tcl \
               flow/isiro_attn/eco_droute.tcl
# script of the top's global route stage alone
GRT_SCRIPTS = flow/isiro_attn/grt_balance.tcl
# script of the top's views alone
VIEW_SCRIPTS = flow/isiro_attn/abstract.tcl
include flow/attn_tile/rtl.mk
# scripts of the tile's views alone
TILE_VIEW_SCRIPTS = flow/abstract.tcl flow/view_checks.tcl
TILE_FILES = $(addprefix rtl/,$(TILE_RTL_FILES)) constraints flow
TILE_EXCLUDED = flow/isiro_attn $(PICTURE_SCRIPTS) constraints/isiro_attn_flow.sdc constraints/isiro_attn_func.sdc \
                constraints/isiro_attn_shift.sdc
TILE_INPUTS = --inputs $(TILE_FILES) --exclude $(TILE_EXCLUDED) $(TILE_VIEW_SCRIPTS)
TILE_VIEW_INPUTS = --inputs $(TILE_FILES) --exclude $(TILE_EXCLUDED)
TOP_INPUTS = --inputs rtl constraints flow --exclude $(PICTURE_SCRIPTS) $(ECO_SCRIPTS) $(GRT_SCRIPTS) $(VIEW_SCRIPTS)
TOP_ROUTE_INPUTS = --inputs rtl constraints flow --exclude $(PICTURE_SCRIPTS) $(ECO_SCRIPTS) $(VIEW_SCRIPTS)
ECO_INPUTS = --inputs rtl constraints flow --exclude $(PICTURE_SCRIPTS) $(ECOR_SCRIPTS) $(VIEW_SCRIPTS)
ECOR_INPUTS = --inputs rtl constraints flow --exclude $(PICTURE_SCRIPTS) $(VIEW_SCRIPTS)
VIEW_INPUTS = --inputs constraints $(VIEW_SCRIPTS)

# tile: each stage starts from the database that the previous one saved
# Synthesis also takes the copy of the constraints that later stages read, so
# a change to constraints/ needs a new synthesis.
tile-synth:
	$(STAGE) tile-synth $(TILE_INPUTS) --outputs $(TILE_RESULTS)/1_synth.odb -- \
	  $(TILE) do-yosys-canonicalize do-yosys do-1_synth

tile-floorplan:
	$(STAGE) tile-floorplan --after tile-synth $(TILE_INPUTS) --outputs $(TILE_RESULTS)/2_floorplan.odb -- \
	  $(TILE) do-floorplan

tile-place:
	$(STAGE) tile-place --after tile-floorplan $(TILE_INPUTS) --outputs $(TILE_RESULTS)/3_place.odb -- \
	  sh -c '$(TILE) do-place && $(TILE) $(REPORT)'

tile-cts:
	$(STAGE) tile-cts --after tile-place $(TILE_INPUTS) --outputs $(TILE_RESULTS)/4_cts.odb -- \
	  $(TILE) do-cts

tile-route:
	$(STAGE) tile-route --after tile-cts $(TILE_INPUTS) --outputs $(TILE_RESULTS)/5_route.odb -- \
	  $(TILE) do-route

tile-finish:
	$(STAGE) tile-finish --after tile-route $(TILE_INPUTS) --outputs $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.gds -- \
	  sh -c '$(TILE) do-finish && $(TILE) do-gds'

# views of the routed tile, or of an earlier stage for the top's early runs
ABSTRACT_STAGE ?= 6_final
ABSTRACT_AFTER = tile-$(word $(firstword $(subst _, ,$(ABSTRACT_STAGE))),synth floorplan place cts route finish)

tile-abstract:
	for corner in slow fast typical; do \
	  $(STAGE) tile-abstract-$$corner --after $(ABSTRACT_AFTER) $(TILE_VIEW_INPUTS) \
	    --outputs $(TILE_RESULTS)/attn_tile_$$corner.lib $(TILE_RESULTS)/attn_tile.lef -- \
	    $(TILE) run RUN_SCRIPT=flow/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_$$corner \
	      CORNERS=$$corner ABSTRACT_STAGE=$(ABSTRACT_STAGE) || exit 1; \
	done

# pictures of the placed or the final database
PICTURE_STAGE ?= 3_place
PICTURE_NAME = $(if $(filter 6_final,$(PICTURE_STAGE)),final,place)

tile-picture:
	PICTURE_ODB=$(TILE_RESULTS)/$(PICTURE_STAGE).odb PICTURE_DEF=build/attn_tile_picture.def \
	  openroad -no_init -exit flow/picture.tcl
	$(KLAYOUT_PYTHON) flow/picture.py build/attn_tile_picture.def runs/attn_tile_$(PICTURE_NAME).png \
	  300 700 $(CELL_LEFS)

# views of the placed tile, for the top's first stages
# The tile's outline, pins and supply straps are fixed at its floorplan, and
# its abstract LEF obstructs every layer that holds a shape, which the placed
# tile's grid already does on M1 to M6; the routed tile's LEF is checked to
# be the same before the top's tree step (top-cts). The top's synthesis,
# floorplan and placement therefore run on these views, beside the tile's
# tree and routing, and the top's tree step and every stage after it read
# the routed tile's Liberty. The views are written from a copy of the placed
# database in a flow variant of their own (early), one corner a session.
TILE_EARLY = build/attn_tile/results/asap7/attn_tile/early
TOP_EARLY = $(TOP) TILE_VIEWS=$(TILE_EARLY)

tile-views-early:
	for corner in slow fast typical; do \
	  $(STAGE) tile-views-early-$$corner --after tile-place $(TILE_VIEW_INPUTS) \
	    --outputs $(TILE_EARLY)/attn_tile_$$corner.lib $(TILE_EARLY)/attn_tile.lef -- \
	    sh -c "mkdir -p $(TILE_EARLY) && cp $(TILE_RESULTS)/3_place.odb $(TILE_EARLY)/3_place.odb && \
	      $(TILE) FLOW_VARIANT=early run RUN_SCRIPT=flow/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_$$corner \
	      CORNERS=$$corner ABSTRACT_STAGE=3_place" || exit 1; \
	done

# top: synthesis, floorplan and placement on the placed tile's views
# The top's database holds the tile's LEF from synthesis on.
top-synth:
	$(STAGE) top-synth --after tile-views-early-slow tile-views-early-fast tile-views-early-typical $(TOP_INPUTS) \
	  --outputs $(TOP_RESULTS)/1_synth.odb -- \
	  $(TOP_EARLY) do-yosys-canonicalize do-yosys do-1_synth

top-floorplan:
	$(STAGE) top-floorplan --after top-synth $(TOP_INPUTS) --outputs $(TOP_RESULTS)/2_floorplan.odb -- \
	  $(TOP_EARLY) do-floorplan

top-place:
	$(STAGE) top-place --after top-floorplan $(TOP_INPUTS) --outputs $(TOP_RESULTS)/3_place.odb -- \
	  sh -c '$(TOP_EARLY) do-place && $(TOP_EARLY) $(REPORT)'

# top: the tree and every later stage on the routed tile's views
top-cts:
	$(STAGE) top-cts --after top-place tile-abstract-slow tile-abstract-fast tile-abstract-typical $(TOP_INPUTS) \
	  --outputs $(TOP_RESULTS)/4_cts.odb -- \
	  sh -c '$(PYTHON) scripts/same_lef.py $(TILE_EARLY)/attn_tile.lef $(TILE_RESULTS)/attn_tile.lef && $(TOP) do-cts'

# After global routing, the column's registers are timed by clock gate on
# global-route parasitics, and setup and hold repaired on them, before
# detailed routing (flow/isiro_attn/grt_balance.tcl): isiro_attn_final_13's
# worst path ran between two gated branches of the row finisher that stood
# 150 ps apart on the routed wires, where the tree step had balanced them on
# the placement estimate. The gates are reported, with the buffers that a
# balance for setup would add or remove, but not edited (GRT_BALANCE=0):
# in a trial on the tile, repair after the edits stopped on EST-0104, and the
# edits cost 72 ps of setup on clock gate enables that the script's own
# measure of each gate's launching paths did not foresee. The script and its
# settings are inputs of this stage alone, so the stages before it keep
# their digests.
# The same step gives register clock pins over 80 ps at the slow corner a
# buffer of their own (at most 64), repairs slew and capacitance, and opens
# the band's top row for the filler cells.
# Port registers clocked more than GRT_PORT_EARLY ps ahead of the mean
# arrival get a clock buffer chain (grt_balance.tcl). The setup that the
# step reads after the chains is far below that of the routed top: each
# chain's BUFx4 is timed on the placement estimate of its shared net.
TOP_GRT = POST_GLOBAL_ROUTE_TCL=flow/isiro_attn/grt_balance.tcl GRT_BALANCE=0 GRT_BALANCE_STEP=24 \
  GRT_BALANCE_MAX=4 GRT_REPAIR=1 GRT_SETUP_ITERATIONS=100 GRT_CLOCK_SLEW=80 GRT_CLOCK_SLEW_MAX=64 \
  GRT_PORT_EARLY=30 GRT_PORT_OUT_KEPT=15 GRT_PORT_HOLD_KEPT=10

top-route:
	$(STAGE) top-route --after top-cts $(TOP_ROUTE_INPUTS) --outputs $(TOP_RESULTS)/5_route.odb -- \
	  $(TOP) $(TOP_GRT) do-route

top-finish:
	$(STAGE) top-finish --after top-route $(TOP_INPUTS) --outputs $(TOP_RESULTS)/6_final.odb -- \
	  $(TOP) do-finish

# the GDS of the variant that sign-off judges
VARIANT_STAGES = base:top-finish eco:top-eco ecor:top-eco-route ecop:top-eco-patch ecoh:top-eco-hold
TOP_VARIANT_STAGE = $(patsubst $(TOP_VARIANT):%,%,$(filter $(TOP_VARIANT):%,$(VARIANT_STAGES)))

top-gds:
	$(STAGE) top-gds-$(TOP_VARIANT) --after $(TOP_VARIANT_STAGE) $(ECO_INPUTS) --outputs $(TOP_FINAL)/6_final.gds -- \
	  $(TOP) FLOW_VARIANT=$(TOP_VARIANT) do-gds

# LEF and Liberty of the same variant beside its database, one corner a
# session, with the routed tile's Liberty on the tile instances
top-abstract:
	for corner in slow fast typical; do \
	  $(STAGE) top-abstract-$(TOP_VARIANT)-$$corner --after $(TOP_VARIANT_STAGE) $(VIEW_INPUTS) \
	    --outputs $(TOP_FINAL)/isiro_attn_$$corner.lib $(TOP_FINAL)/isiro_attn.lef -- \
	    $(TOP) FLOW_VARIANT=$(TOP_VARIANT) run RUN_SCRIPT=flow/isiro_attn/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_$$corner \
	      CORNERS=$$corner ABSTRACT_STAGE=6_final || exit 1; \
	done

# timing repair on the routed top, as a flow variant of its own
# Cells on paths short of setup go from LVT to SLVT in place, so that the
# routed wires stay (flow/isiro_attn/vt_swap.tcl). Supply strap pieces that
# reach into a tile's obstruction are then removed with their vias
# (flow/isiro_attn/eco_trim.tcl, strap_trim.tcl): run 20's routed top
# failed sign-off's routing check on two of them. On the floorplan's
# database, before the tree step gives the tiles the routed tile's master,
# the trim found none (run 22's first start), so it runs here.
ECO_RESULTS = build/isiro_attn/results/asap7/isiro_attn/eco
ECO = $(TOP) FLOW_VARIANT=eco

top-eco:
	$(STAGE) top-eco --after top-finish $(ECO_INPUTS) --key '$(ECO)' \
	  --outputs $(ECO_RESULTS)/6_final.odb -- $(MAKE) --no-print-directory top-eco-run

top-eco-run:
	mkdir -p $(ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(ECO_RESULTS)/eco_start.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_start.sdc
	cp $(TOP_RESULTS)/6_final.spef $(ECO_RESULTS)/eco_start.spef
	$(ECO) run RUN_SCRIPT=flow/isiro_attn/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(ECO) run RUN_SCRIPT=flow/isiro_attn/eco_trim.tcl RUN_LOG_NAME_STEM=6_0_trim
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO) do-6_report

# cells added on the repaired top, and every signal net routed again
# Useful skew on the clock pins of registers short of setup, slew, setup and
# hold repair (flow/isiro_attn/skew.tcl, flow/isiro_attn/eco_route.tcl),
# as the variant ecor, from top-eco's database.
ECOR_RESULTS = build/isiro_attn/results/asap7/isiro_attn/ecor
# Nets within 60 ps of the slew limit are split as well, since the placement
# estimate kept a 44-load gain-buffer net of isiro_attn_final_12 under the
# limit that it then missed by 63 ps.
# Register clock pins over 80 ps at the slow corner get a buffer of their own
# first, and cells leave the band's top row outside the column, whose VSS
# rail the grid barely straps (flow/isiro_attn/eco_prepare.tcl;
# isiro_attn_final_13 missed the clock slew limit on one register whose pin
# read 93 ps here, and the IR drop limit on VSS in that row). The row is
# filled after routing (flow/isiro_attn/eco_fill.tcl). Global routing keeps
# 15% of each layer in reserve rather than 25% (flow/isiro_attn/eco_fastroute.tcl).
ECOR = $(TOP) FLOW_VARIANT=ecor ECO_VT_SWAP=0 ECO_SKEW=1 ECO_SLEW_REPAIR=1 \
  ECO_SPLIT_MARGIN=60 ECO_SPLIT_GROUP=6 ECO_SETUP_ITERATIONS=100 ECO_HOLD_REPAIR=1 ECO_REROUTE_ALL=1 \
  ECO_CLOCK_SLEW=80 FASTROUTE_TCL=flow/isiro_attn/eco_fastroute.tcl ECO_ROUTE_APART=1

# detailed routing of the routed repair in a session of its own
# The first full try of run 14 routed in the repair's own session, which
# still held the timing graph, the routed parasitics and global routing,
# and was killed for memory in its first iteration (49 GB at 8 threads).
# The edits and global routing (top-eco-edit) now end with the globally
# routed database, which the route stage loads alone, at 6 threads.
ECOR_ROUTE = $(ECOR) NUM_CORES=6

top-eco-edit:
	$(STAGE) top-eco-edit --after top-eco $(ECOR_INPUTS) --key '$(ECOR)' \
	  --outputs $(ECOR_RESULTS)/6_0_eco_placed.odb -- $(MAKE) --no-print-directory top-eco-edit-run

top-eco-edit-run:
	mkdir -p $(ECOR_RESULTS)
	cp $(ECO_RESULTS)/6_final.odb $(ECOR_RESULTS)/eco_start.odb
	cp $(ECO_RESULTS)/6_final.sdc $(ECOR_RESULTS)/eco_start.sdc
	cp $(ECO_RESULTS)/6_final.spef $(ECOR_RESULTS)/eco_start.spef
	$(ECOR) run RUN_SCRIPT=flow/isiro_attn/eco_prepare.tcl RUN_LOG_NAME_STEM=6_0_prepare
	$(ECOR) run RUN_SCRIPT=flow/isiro_attn/eco.tcl RUN_LOG_NAME_STEM=6_0_eco

top-eco-route:
	$(STAGE) top-eco-route --after top-eco-edit $(ECOR_INPUTS) --key '$(ECOR_ROUTE)' \
	  --outputs $(ECOR_RESULTS)/6_final.odb -- $(MAKE) --no-print-directory top-eco-route-run

top-eco-route-run:
	$(ECOR_ROUTE) run RUN_SCRIPT=flow/isiro_attn/eco_droute.tcl RUN_LOG_NAME_STEM=6_0_droute
	$(ECOR) run RUN_SCRIPT=flow/isiro_attn/eco_fill.tcl RUN_LOG_NAME_STEM=6_0_fill
	cp $(TOP_RESULTS)/6_final.sdc $(ECOR_RESULTS)/6_final.sdc
	$(ECOR) do-6_report

# a patch on the rerouted top, routed incrementally
# Useful skew that leaves out a register's own loop, such as the register
# file's rows_out counters, and the nets still near the slew limit, as the
# variant ecop.
ECOP_RESULTS = build/isiro_attn/results/asap7/isiro_attn/ecop
ECOP = $(TOP) FLOW_VARIANT=ecop ECO_VT_SWAP=0 ECO_SKEW=1 ECO_SKEW_OWN_LOOPS=1 ECO_SKEW_HOLD_KEPT=0 ECO_SLEW_REPAIR=1 \
  ECO_SPLIT_MARGIN=60 ECO_SPLIT_GROUP=6 ECO_SETUP_ITERATIONS=0 ECO_HOLD_REPAIR=1 HOLD_SLACK_MARGIN=5 \
  ECO_REROUTE_ALL=0

top-eco-patch:
	$(STAGE) top-eco-patch --after top-eco-route $(ECOR_INPUTS) --key '$(ECOP)' \
	  --outputs $(ECOP_RESULTS)/6_final.odb -- $(MAKE) --no-print-directory top-eco-patch-run

top-eco-patch-run:
	mkdir -p $(ECOP_RESULTS)
	cp $(ECOR_RESULTS)/6_final.odb $(ECOP_RESULTS)/eco_start.odb
	cp $(ECOR_RESULTS)/6_final.sdc $(ECOP_RESULTS)/eco_start.sdc
	cp $(ECOR_RESULTS)/6_final.spef $(ECOP_RESULTS)/eco_start.spef
	$(ECOP) run RUN_SCRIPT=flow/isiro_attn/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	cp $(TOP_RESULTS)/6_final.sdc $(ECOP_RESULTS)/6_final.sdc
	$(ECOP) do-6_report

# patch of the SLVT-swapped top on its routed parasitics, as the variant
# ecoh (flow/isiro_attn/eco.tcl with skew.tcl and eco_route.tcl): port
# registers more than ECO_SKEW_PORT_EARLY ps ahead of the mean arrival and
# registers short of setup get clock delay buffers, slew and capacitance are
# repaired and nets within ECO_SPLIT_MARGIN ps of the slew limit split, hold
# is repaired at a margin of HOLD_SLACK_MARGIN ps, and the split runs again
# on the nets that the hold buffers load. Only the nets whose pins the edits
# changed or moved lose their wires. The block is routed globally for their
# guides, every other net gets back the guides that its wires were routed in
# (ECO_GLOBAL_ROUTE=kept), and detailed routing runs in a session of its own
# (ECO_ROUTE_APART=1, eco_droute.tcl), which ends with a check that every
# signal net with two or more pins has wires (route_check.tcl). The kept
# nets keep their parasitics, so the margins need cover only the new wires.
# Port registers stay within ECO_SKEW_PORT_LIMIT=35 ps of the mean arrival
# of the flow's 579 port registers, since sign-off judges them against the
# mean of its own 498. The supply strap trim follows, then a second SLVT
# swap on the new extraction, which keeps the wires.
ECOH_RESULTS = build/isiro_attn/results/asap7/isiro_attn/ecoh
ECOH = $(TOP) FLOW_VARIANT=ecoh ECO_VT_SWAP=0 ECO_SKEW=1 ECO_SKEW_OWN_LOOPS=1 ECO_SKEW_PORT_EARLY=40 ECO_SKEW_PORT_LIMIT=35 \
  ECO_SLEW_REPAIR=1 ECO_SPLIT_MARGIN=20 ECO_SPLIT_GROUP=6 ECO_SETUP_ITERATIONS=0 ECO_HOLD_REPAIR=1 HOLD_SLACK_MARGIN=8 \
  ECO_REROUTE_ALL=0 ECO_GLOBAL_ROUTE=kept ECO_NEIGHBOURS=0 ECO_ROUTE_APART=1

top-eco-hold:
	$(STAGE) top-eco-hold --after top-eco $(ECOR_INPUTS) --key '$(ECOH)' \
	  --outputs $(ECOH_RESULTS)/6_final.odb -- $(MAKE) --no-print-directory top-eco-hold-run

top-eco-hold-run:
	mkdir -p $(ECOH_RESULTS)
	cp $(ECO_RESULTS)/6_final.odb $(ECOH_RESULTS)/eco_start.odb
	cp $(ECO_RESULTS)/6_final.sdc $(ECOH_RESULTS)/eco_start.sdc
	cp $(ECO_RESULTS)/6_final.spef $(ECOH_RESULTS)/eco_start.spef
	$(ECOH) run RUN_SCRIPT=flow/isiro_attn/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(MAKE) --no-print-directory top-eco-hold-route

top-eco-hold-route:
	$(ECOH) run RUN_SCRIPT=flow/isiro_attn/eco_droute.tcl RUN_LOG_NAME_STEM=6_0_droute
	$(ECOH) run RUN_SCRIPT=flow/isiro_attn/eco_trim.tcl RUN_LOG_NAME_STEM=6_0_trim
	cp $(TOP_RESULTS)/6_final.sdc $(ECOH_RESULTS)/6_final.sdc
	$(ECOH) do-6_report
	cp $(ECOH_RESULTS)/6_final.odb $(ECOH_RESULTS)/eco_start.odb
	cp $(ECOH_RESULTS)/6_final.spef $(ECOH_RESULTS)/eco_start.spef
	$(ECOH) ECO_VT_SWAP=1 ECO_SKEW=0 ECO_SLEW_REPAIR=0 ECO_HOLD_REPAIR=0 run RUN_SCRIPT=flow/isiro_attn/eco.tcl RUN_LOG_NAME_STEM=6_0_swap
	$(ECOH) do-6_report

# the routed tile's master on a finished top whose tree step only added the
# routed tile's obstructions to the placed tile's master, which sign-off's
# comparison with the routed tile's LEF fails
top-tile-master:
	$(TOP) FLOW_VARIANT=$(TOP_VARIANT) run RUN_SCRIPT=flow/isiro_attn/tile_master.tcl RUN_LOG_NAME_STEM=6_0_tile_master

top-picture:
	PICTURE_ODB=$(if $(filter 6_final,$(PICTURE_STAGE)),$(TOP_FINAL),$(TOP_RESULTS))/$(PICTURE_STAGE).odb PICTURE_DEF=build/isiro_attn_picture.def \
	  openroad -no_init -exit flow/picture.tcl
	$(KLAYOUT_PYTHON) flow/picture.py build/isiro_attn_picture.def runs/isiro_attn_$(PICTURE_NAME).png \
	  1600 220 $(CELL_LEFS) $(abspath $(TILE_RESULTS)/attn_tile.lef)

# checks
# Sign-off holds the final databases to the floorplan rules, since timing
# repair and the SLVT swap add most of the top's SLVT cells after placement.
# CI checks the placed tile (ci-flow).
check-floorplan:
	$(PYTHON) scripts/check_floorplan.py attn_tile --odb $(TILE_RESULTS)/6_final.odb
	$(PYTHON) scripts/check_floorplan.py isiro_attn --odb $(TOP_FINAL)/6_final.odb

ci-flow:
	$(MAKE) tile-synth
	$(MAKE) tile-floorplan
	$(MAKE) tile-place
	$(PYTHON) scripts/check_floorplan.py attn_tile

clean-tile:
	rm -rf build/attn_tile/*

clean-top:
	rm -rf build/isiro_attn/*

# continuous integration: the README's test command
SIGNOFF_JOBS ?= 10
CI_OUT = build/ci

.PHONY: test test-model test-function test-flow test-early

# the flow's steps are mostly single-threaded, so most cores go to the mutants
test:
	$(MAKE) -j2 --output-sync=recurse test-function test-flow TILE_CORES=4 TOP_CORES=4
	$(MAKE) test-early

test-model:
	$(PYTHON) model/check_finisher.py
	$(PYTHON) model/check_gate_depth.py
	$(PYTHON) model/gen_cases.py
	git diff --exit-code --stat -- tests/cases
	scripts/reset_sim.sh

test-function: test-model
	signoff run signoff/attn_tile.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_OUT)/attn_tile
	signoff run signoff/isiro_attn.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/isiro_attn

test-flow: ci-flow
	$(MAKE) tile-views-early
	$(MAKE) top-synth

test-early:
	signoff run signoff/attn_tile.toml --early $(TILE_RESULTS)/3_place.odb --out $(CI_OUT)/attn_tile_early
	signoff run signoff/isiro_attn.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(CI_OUT)/isiro_attn_early

# register copies timed against their originals on the placed tile
CLONE_GROUPS = key val_data bias slice_select lane_score drain_shift send
CLONE_RESULTS ?= $(TILE_RESULTS)
CLONE_REPORTS = build/clones/reports/asap7/attn_tile/base
CLONES = $(ORFS) NUM_CORES=$(TILE_CORES) DESIGN_CONFIG=flow/attn_tile/config.mk WORK_HOME=build/clones \
         RESULTS_DIR=$(CLONE_RESULTS)

.PHONY: tile-clones

# each group is merged in a fresh copy of the database, so one run per group
tile-clones:
	for group in $(CLONE_GROUPS); do \
	  $(CLONES) run RUN_SCRIPT=flow/clone_slack.tcl RUN_LOG_NAME_STEM=clones_$$group \
	    CLONE_GROUP=$$group || exit 1; \
	done
	grep -h '^summary' $(foreach group,$(CLONE_GROUPS),$(CLONE_REPORTS)/clones_$(group).txt)

# four-state reset check of the top in Icarus
.PHONY: reset-sim

reset-sim:
	scripts/reset_sim.sh

# flat timing across both levels, on the netlists and parasitics of the last
# sign-off run at each level
SIGNOFF_OUT ?= build/signoff
NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS = $(foreach vt,RVT LVT SLVT,$(wildcard $(NLDM)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
FF_LIBS = $(foreach vt,RVT LVT SLVT,$(wildcard $(NLDM)/asap7sc7p5t_*_$(vt)_FF_nldm_2*.lib*))
FLAT = FLAT_TILE_OUT=$(SIGNOFF_OUT)/attn_tile FLAT_TOP_OUT=$(SIGNOFF_OUT)/isiro_attn

.PHONY: flat-timing

flat-timing:
	mkdir -p build/flat
	status=0; \
	for corner in SS FF; do \
	  rm -f build/flat/$$corner.spef; \
	  $(PYTHON) scripts/flat_spef.py \
	    --tile-netlist $(SIGNOFF_OUT)/attn_tile/layout/final.v \
	    --tile-spef $(SIGNOFF_OUT)/attn_tile/parasitics/$$corner.spef \
	    --top-netlist $(SIGNOFF_OUT)/isiro_attn/layout/final.v \
	    --top-spef $(SIGNOFF_OUT)/isiro_attn/parasitics/$$corner.spef \
	    --output build/flat/$$corner.spef || status=1; \
	done; \
	for run in "func SS setup" "func FF hold" "shift SS setup" "shift FF hold"; do \
	  set -- $$run; \
	  if [ $$2 = SS ]; then libs="$(SS_LIBS)"; else libs="$(FF_LIBS)"; fi; \
	  $(FLAT) FLAT_MODE=$$1 FLAT_CORNER=$$2 FLAT_CHECK=$$3 FLAT_LIBS="$$libs" \
	    FLAT_SPEF=build/flat/$$2.spef FLAT_REPORT=build/flat/$$1_$$2_$$3.rpt \
	    sta -no_init -exit scripts/flat_timing.tcl > build/flat/$$1_$$2_$$3.log 2>&1; \
	  result=$$?; \
	  grep -h '^flat:\|^FLAT' build/flat/$$1_$$2_$$3.log; \
	  if [ $$result -ne 0 ] || ! grep -q '^FLAT PASS' build/flat/$$1_$$2_$$3.log; then status=1; fi; \
	done; \
	exit $$status

# feed points of the top's supply nets, from its floorplan
.PHONY: power-sources

power-sources:
	POWER_ODB=$(TOP_RESULTS)/2_floorplan.odb POWER_TOML=signoff/isiro_attn.power.toml \
	  openroad -no_init -exit scripts/power_sources.tcl

# scan shift through every chain of both levels, zero-delay gate simulation
.PHONY: scan-sim

scan-sim:
	$(PYTHON) scripts/scan_sim.py --level all --jobs 4 --top-netlist $(TOP_FINAL)/6_final.v

# both levels from a clean checkout to GDS and their LEF and Liberty views,
# then sign-off and the project's own checks; every check runs, and the
# target fails if any of them failed
# The tile's sign-off runs beside the top's flow and sign-off, at 5 jobs
# beside the top's 10, and only the top's database stages that the final
# variant needs are run. Flat timing reads both levels' sign-off extraction.
.PHONY: signoff

TILE_SIGNOFF_JOBS ?= 5
TOP_STAGES = top-cts top-route top-finish \
  $(if $(filter eco ecor ecop ecoh,$(TOP_VARIANT)),top-eco) $(if $(filter ecor ecop,$(TOP_VARIANT)),top-eco-edit top-eco-route) \
  $(if $(filter ecop,$(TOP_VARIANT)),top-eco-patch) $(if $(filter ecoh,$(TOP_VARIANT)),top-eco-hold) top-gds

signoff:
	$(MAKE) tile-synth tile-floorplan tile-place tile-views-early
	mkdir -p build/logs
	$(MAKE) tile-cts tile-route tile-finish tile-abstract > build/logs/tile_flow.log 2>&1 & tile=$$!; \
	$(MAKE) top-synth top-floorplan top-place; early=$$?; \
	wait $$tile; tile_flow=$$?; \
	tail -n 5 build/logs/tile_flow.log; \
	if [ $$tile_flow -ne 0 ] || [ $$early -ne 0 ]; then echo "signoff: the tile's flow or the top's placement failed"; exit 1; fi
	status=0; \
	signoff run signoff/attn_tile.toml -j $(TILE_SIGNOFF_JOBS) > build/logs/signoff_attn_tile.log 2>&1 & tile=$$!; \
	$(MAKE) $(TOP_STAGES); flow=$$?; \
	if [ $$flow -ne 0 ]; then wait $$tile; echo "signoff: the top's flow failed"; exit 1; fi; \
	$(MAKE) top-abstract || status=1; \
	signoff run signoff/isiro_attn.toml -j $(SIGNOFF_JOBS) -D variant=$(TOP_VARIANT) || status=1; \
	wait $$tile || status=1; \
	tail -n 5 build/logs/signoff_attn_tile.log; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) scan-sim || status=1; \
	$(MAKE) reset-sim || status=1; \
	$(MAKE) check-floorplan || status=1; \
	exit $$status
