# cull_unit top: provisional slice views, flow through placement, floorplan check, early sign-off

TOP_DIR       = $(BUILD)/cull_unit
TOP_RESULTS   = $(TOP_DIR)/results/asap7/cull_unit/base
TOP_CONFIG    = $(CURDIR)/flow/cull_unit/config.mk
FLOW_HOME    ?= /opt/orfs/flow

# The restricted platform has no withdrawn cell. DFFHQx4 has no scan twin, and
# the platform's settings overwrite this list unless make's command line has it.
TOP_FLOW      = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(abspath $(TOP_DIR)) \
                PLATFORM_DIR=$(PLATFORM_COPY) \
                SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) \
                NUM_CORES=$(TOP_THREADS) \
                DONT_USE_CELLS='SDF* ICG* DFFHQx4_ASAP7_75t_*'
# One thread count for every build that a figure comes from: the router's
# result depends on it.
TOP_THREADS  ?= $(THREADS)

# The slice's views: provisional ones (budget timing, the partition's
# floorplan outline) until the routed partition writes its own, which a full
# build names with TOP_SLICE_VIEWS=$(BUILD)/cull_slice/views.
TOP_SLICE_VIEWS ?= $(TOP_DIR)/slice_views

.PHONY: cull_unit-views cull_unit-synth cull_unit-floorplan cull_unit-place cull_unit-check cull_unit-check-selftest cull_unit-early cull_unit-place-timing cull_unit-place-congestion cull_unit-place-ir cull_unit-place-repair

cull_unit-views: $(TOP_DIR)/slice_views/cull_slice.lef

# Budget Liberty and an outline of the planned size. Once the partition has a
# floorplan, its own outline, pins and supply straps replace that outline.
SLICE_FLOORPLAN ?= $(BUILD)/cull_slice/results/asap7/cull_slice/base/2_floorplan.odb

$(TOP_DIR)/slice_views/cull_slice.lef: flow/scripts/top_slice_views.tcl flow/scripts/top_slice_abstract.tcl $(wildcard $(SLICE_FLOORPLAN))
	tclsh $< $(dir $@)
	if [ -f $(SLICE_FLOORPLAN) ]; then \
	    SLICE_DATABASE=$(SLICE_FLOORPLAN) SLICE_LEF=$@ openroad -no_init -no_splash -exit flow/scripts/top_slice_abstract.tcl; \
	    echo "cull_slice LEF from $(SLICE_FLOORPLAN)"; \
	fi

cull_unit-synth: platform cull_unit-views
	$(TOP_FLOW) synth

cull_unit-floorplan: platform cull_unit-views
	$(TOP_FLOW) floorplan

cull_unit-place: platform cull_unit-views
	$(TOP_FLOW) place

# Floorplan and placement again on the synthesized netlist at hand, for
# other slice views: synthesis reads the slice as a black box, so its netlist
# does not depend on the views, while the synthesis step's database, and every
# stage after it, reads their LEF and Liberty. The functional constraints are
# taken as they stand.
.PHONY: cull_unit-place-again
cull_unit-place-again: platform cull_unit-views
	test -s $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/cull_unit_func.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth do-floorplan do-place

cull_unit-check:
	CHECK_DATABASE=$(TOP_RESULTS)/3_place.odb CHECK_CONFIG=flow/cull_unit/config.mk \
	    openroad -no_init -no_splash -exit -threads 4 scripts/check_floorplan.tcl

cull_unit-early:
	signoff run signoff/cull_unit.toml --early $(TOP_RESULTS)/3_place.odb --out $(TOP_DIR)/early \
	    -D slice_views=$(TOP_SLICE_VIEWS)

# The floorplan check on a broken copy of the placed top, which it must fail
cull_unit-check-selftest:
	GOOD_DATABASE=$(TOP_RESULTS)/3_place.odb BAD_DATABASE=$(TOP_DIR)/floorplan_bad.odb \
	    openroad -no_init -no_splash -exit tests/cases/floorplan_bad/break.tcl
	if CHECK_DATABASE=$(TOP_DIR)/floorplan_bad.odb CHECK_CONFIG=tests/cases/floorplan_bad/config.mk \
	    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(TOP_DIR)/floorplan_bad.log; then \
	    echo "check_floorplan passed a broken floorplan"; exit 1; fi
	grep -q '^FAIL pins: .*pos_data\[0\] (east M6, wanted west)' $(TOP_DIR)/floorplan_bad.log
	grep -q '^FAIL slice1: ' $(TOP_DIR)/floorplan_bad.log
	grep -q '^FAIL memories: .*rotated: .*u_bank' $(TOP_DIR)/floorplan_bad.log
	grep -q '^FAIL halos: ' $(TOP_DIR)/floorplan_bad.log
	grep -q '^FAIL flow_layers: MAX_ROUTING_LAYER M9' $(TOP_DIR)/floorplan_bad.log
	@echo "cull_unit-check-selftest: the broken floorplan was caught"

cull_unit-place-timing:
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_timing.tcl RUN_LOG_NAME_STEM=3_place_timing

cull_unit-place-congestion:
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_congestion.tcl RUN_LOG_NAME_STEM=3_place_congestion

cull_unit-place-ir:
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_ir.tcl RUN_LOG_NAME_STEM=3_place_ir

# Timing repair on the placed top (the flow's post-placement repair step)
cull_unit-place-repair: platform
	$(TOP_FLOW) place_repair_timing

# The same check at the floorplan stage, which CI reaches at the top
.PHONY: cull_unit-check-floorplan
cull_unit-check-floorplan:
	CHECK_STAGE=floorplan CHECK_DATABASE=$(TOP_RESULTS)/2_floorplan.odb CHECK_CONFIG=flow/cull_unit/config.mk \
	    openroad -no_init -no_splash -exit -threads 4 scripts/check_floorplan.tcl

# Stages after placement
# They run as the variant 'scan', which starts from the scanned placement. The
# flow's own constraints leave scan_en and test_mode free, and clock wires are
# estimated on M5.
TOP_SCAN_RESULTS = $(TOP_DIR)/results/asap7/cull_unit/scan
TOP_LATE = $(TOP_FLOW) FLOW_VARIANT=scan \
    TOP_FLOW_SDC=$(CURDIR)/constraints/cull_unit_flow.sdc \
    LAYER_PARASITICS_FILE=$(CURDIR)/flow/scripts/slice_rc.tcl

.PHONY: cull_unit-cts cull_unit-grt cull_unit-route cull_unit-final cull_unit-late

cull_unit-cts: platform
	$(TOP_LATE) do-cts

cull_unit-grt: platform
	$(TOP_LATE) do-5_1_grt

cull_unit-route: platform
	$(TOP_LATE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_SCAN_RESULTS)/5_route.odb $(TOP_SCAN_RESULTS)/5_route_routed.odb

# Timing ECO on the routed top. It always starts
# from the router's database (5_route_routed.odb) and replaces 5_route.odb,
# from which the final stage starts. The flow's run target does not pass on
# the tool's exit status, so the new database is checked for.
# The ECO swaps threshold flavours only (flow/scripts/eco_vt.tcl), so
# it keeps every wire; top_eco.tcl, which buffers and routes again, is kept
# for rounds that need new cells. Drivers of nets with a pin over
# TOP_ECO_SLEW_TARGET ps at SS go a flavour faster (80% of the 320 ps limit;
# sign-off read four pins over, up to 395.5 ps, at commit 2f919bb).
TOP_ECO_SCRIPT ?= eco_vt.tcl
TOP_ECO_SLEW_TARGET ?= 256
TOP_ECO_SETUP_MARGIN ?= 10
TOP_ECO_HOLD_MARGIN ?= 5
TOP_ECO_HOLD_SETUP_GUARD ?= 40
TOP_ECO_ROUTE_END_ITERATION ?= 1
# Hold at the input ports' capture registers that the round aims for, in
# sign-off's reading (ps); see flow/scripts/eco_vt.tcl, step 4b
TOP_ECO_PORT_HOLD_TARGET ?= 5
.PHONY: cull_unit-eco
cull_unit-eco: platform
	rm -f $(TOP_SCAN_RESULTS)/5_4_eco.odb $(TOP_SCAN_RESULTS)/5_4_eco.sdc $(TOP_SCAN_RESULTS)/5_4_eco.spef
	$(TOP_LATE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
	    ECO_INPUT=5_route_routed.odb ECO_SPEF=$(abspath $(TOP_SCAN_RESULTS))/5_4_eco.spef
	test -s $(TOP_SCAN_RESULTS)/5_4_eco.spef
	$(TOP_LATE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(TOP_ECO_SCRIPT) RUN_LOG_NAME_STEM=5_4_eco \
	    ECO_INPUT=5_route_routed.odb ECO_OUTPUT=5_4_eco.odb ECO_SPEF=$(abspath $(TOP_SCAN_RESULTS))/5_4_eco.spef \
	    ECO_ROUTE_END_ITERATION=$(TOP_ECO_ROUTE_END_ITERATION) \
	    ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	    ECO_HOLD_SETUP_GUARD=$(TOP_ECO_HOLD_SETUP_GUARD) ECO_SLEW_TARGET=$(TOP_ECO_SLEW_TARGET) \
	    ECO_PORT_HOLD_TARGET=$(TOP_ECO_PORT_HOLD_TARGET)
	test -s $(TOP_SCAN_RESULTS)/5_4_eco.odb -a -s $(TOP_SCAN_RESULTS)/5_4_eco.sdc
	cp $(TOP_SCAN_RESULTS)/5_4_eco.odb $(TOP_SCAN_RESULTS)/5_route.odb
	cp $(TOP_SCAN_RESULTS)/5_4_eco.sdc $(TOP_SCAN_RESULTS)/5_route.sdc

# Hold ECO after the flavour swaps, outside the build (cull_unit-late does not
# call it): delay cells in front of every core-clock endpoint under
# TOP_HOLD_ECO_TARGET ps at either corner in the functional constraints, each
# in a run of fill cells near its endpoint, routed incrementally (flow/
# scripts/top_eco.tcl, trial in runs/cull_unit_hold.rst). With no endpoint
# under the target, the database is passed on unchanged. On the routed top of
# the run at commit 80858bb its router stopped (DRT-1231, a register's scan
# enable pin far from the new cells without an access point), so the build
# closes the input ports' hold by their capture registers' clock leaves in the
# flavour-swap round instead (TOP_ECO_PORT_HOLD_TARGET).
TOP_HOLD_ECO_TARGET ?= 5
TOP_HOLD_ECO_SETUP_GUARD ?= 40
TOP_HOLD_ECO_CELL ?= BUFx2_ASAP7_75t_R
TOP_HOLD_ECO_PASSES ?= 3
TOP_HOLD_ECO_ROUTE_END_ITERATION ?= 2
TOP_HOLD_ECO_CLEANUP_ROUNDS ?= 1
.PHONY: cull_unit-hold-eco
cull_unit-hold-eco: platform
	rm -f $(TOP_SCAN_RESULTS)/5_5_hold.odb $(TOP_SCAN_RESULTS)/5_5_hold.sdc
	test -s $(TOP_SCAN_RESULTS)/5_4_eco.odb -a -s $(TOP_SCAN_RESULTS)/5_4_eco.spef
	$(TOP_LATE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco.tcl RUN_LOG_NAME_STEM=5_5_hold_eco \
	    ECO_INPUT=5_4_eco.odb ECO_OUTPUT=5_5_hold.odb ECO_SPEF=$(abspath $(TOP_SCAN_RESULTS))/5_4_eco.spef \
	    ECO_TIMING_SDC=$(CURDIR)/constraints/cull_unit_func.sdc \
	    ECO_HOLD_TARGET=$(TOP_HOLD_ECO_TARGET) ECO_HOLD_SETUP_GUARD=$(TOP_HOLD_ECO_SETUP_GUARD) \
	    ECO_DELAY_CELL=$(TOP_HOLD_ECO_CELL) ECO_HOLD_PASSES=$(TOP_HOLD_ECO_PASSES) \
	    ECO_ROUTE_END_ITERATION=$(TOP_HOLD_ECO_ROUTE_END_ITERATION) \
	    ECO_CLEANUP_ROUNDS=$(TOP_HOLD_ECO_CLEANUP_ROUNDS)
	test -s $(TOP_SCAN_RESULTS)/5_5_hold.odb -a -s $(TOP_SCAN_RESULTS)/5_5_hold.sdc
	cp $(TOP_SCAN_RESULTS)/5_5_hold.odb $(TOP_SCAN_RESULTS)/5_route.odb
	cp $(TOP_SCAN_RESULTS)/5_5_hold.sdc $(TOP_SCAN_RESULTS)/5_route.sdc

cull_unit-final: platform
	$(TOP_LATE) do-finish do-gds

# The routed top that sign-off, the hand-off views and the project's own
# checks read
TOP_FINAL_RESULTS = $(TOP_SCAN_RESULTS)
TOP_FINAL_LATE = $(TOP_LATE)

# The GDS alone, merged again (the slices' layout goes in by ADDITIONAL_GDS)
.PHONY: cull_unit-gds
cull_unit-gds: platform
	$(TOP_LATE) do-gds

cull_unit-late:
	$(MAKE) cull_unit-scan
	$(MAKE) cull_unit-cts
	$(MAKE) cull_unit-grt
	$(MAKE) cull_unit-route
	$(MAKE) cull_unit-eco
	$(MAKE) cull_unit-final

# Picture of the top's GDS for the records (the slices are empty cells there)
.PHONY: cull_unit-image
cull_unit-image:
	klayout -zz -r flow/cull_slice/layout_image.py -rd gds=$(TOP_FINAL_RESULTS)/6_final.gds -rd png=runs/cull_unit_routed.png
