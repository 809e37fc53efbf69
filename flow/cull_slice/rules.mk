# cull_slice: flow stages, cell-list check and early sign-off

SLICE_WORK    ?= $(abspath $(BUILD))/cull_slice
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/cull_slice/base

# DFFHQx4 has no scan twin, and the platform's settings overwrite this list
# unless it is given on make's command line.
SLICE_FLOW = $(MAKE) -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(CURDIR)/flow/cull_slice/config.mk \
    WORK_HOME=$(SLICE_WORK) \
    PLATFORM_DIR=$(PLATFORM_COPY) \
    NUM_CORES=$(THREADS) \
    DONT_USE_CELLS='SDF* ICG* DFFHQx4_ASAP7_75t_*'

# A run may take the RTL of a committed revision (SLICE_RTL_REVISION=HEAD), so
# that edits still in the work tree don't reach it.
ifdef SLICE_RTL_REVISION
SLICE_RTL_DIR := $(SLICE_WORK)/rtl_$(shell git rev-parse --short $(SLICE_RTL_REVISION))
SLICE_RTL     := $(SLICE_RTL_DIR)/.exported
SLICE_FLOW    += VERILOG_FILES="$$(echo $(SLICE_RTL_DIR)/rtl/slice/*.v) $(SLICE_RTL_DIR)/rtl/common/sram_128x64.v $(SLICE_RTL_DIR)/rtl/common/clock_gate.v"

$(SLICE_RTL):
	mkdir -p $(SLICE_RTL_DIR)
	git archive $(SLICE_RTL_REVISION) rtl/slice rtl/common | tar -x -C $(SLICE_RTL_DIR)
	touch $@
endif

.PHONY: slice-synth slice-floorplan slice-place slice-place-timing slice-place-ir slice-cell-list slice-early slice-ci

slice-synth: platform $(SLICE_RTL)
	$(SLICE_FLOW) synth

slice-floorplan: platform $(SLICE_RTL)
	$(SLICE_FLOW) floorplan

slice-place: platform $(SLICE_RTL)
	$(SLICE_FLOW) place

slice-cell-list: cell-list-selftest
	$(PYTHON) scripts/check_cell_list.py $(SLICE_RESULTS)/1_2_yosys.v
	$(PYTHON) scripts/check_cell_list.py $(SLICE_RESULTS)/3_place.odb

slice-early:
	signoff run signoff/cull_slice.toml --early $(SLICE_RESULTS)/3_place.odb --out $(SLICE_WORK)/early

slice-place-timing:
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_timing.tcl RUN_LOG_NAME_STEM=3_place_timing

slice-place-ir:
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_ir.tcl RUN_LOG_NAME_STEM=3_place_ir

# Placement, cell list and early sign-off, in that order
slice-ci:
	$(MAKE) slice-place
	$(MAKE) slice-cell-list
	$(MAKE) slice-early

# Stages after placement
# They run as the variant 'scan', which starts from the scanned placement. The
# flow's own constraints leave scan_en and test_mode free, and clock wires are
# estimated on M5.
SLICE_SCAN_RESULTS := $(SLICE_WORK)/results/asap7/cull_slice/scan
SLICE_LATE = $(SLICE_FLOW) FLOW_VARIANT=scan \
    SLICE_FLOW_SDC=$(CURDIR)/constraints/cull_slice_flow.sdc \
    LAYER_PARASITICS_FILE=$(CURDIR)/flow/scripts/slice_rc.tcl

.PHONY: slice-scan slice-scan-flush slice-scan-flush-selftest slice-cts slice-grt slice-route slice-final slice-views slice-final-cell-list slice-image slice-late

slice-scan: platform
	$(SLICE_LATE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_scan.tcl RUN_LOG_NAME_STEM=3_6_scan \
	    SLICE_PLACED_ODB=../base/3_place.odb SLICE_PLACED_SDC=../base/3_place.sdc

# Scan flush
# Every chain of a netlist shifts a random pattern in Icarus, with cell models
# from the typical Liberty. The check is seen to fail on a chain cut half way.
# The tree step stitches the chains again, so a netlist from it or later
# takes the chain file that it wrote.
SLICE_FLUSH_NETLIST ?= $(SLICE_SCAN_RESULTS)/3_place_scan.v
SLICE_FLUSH_CHAINS ?= $(SLICE_SCAN_RESULTS)/scan_chains.txt
SLICE_FLUSH = $(PYTHON) flow/cull_slice/scan_flush.py --netlist $(SLICE_FLUSH_NETLIST) \
    --chains $(SLICE_FLUSH_CHAINS) \
    --libs $(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(PLATFORM_COPY)/lib/NLDM/asap7sc7p5t_$(group)_*VT_TT_*)) \
    --models rtl/macro_models/fakeram7_128x64.v

slice-scan-flush:
	$(SLICE_FLUSH) --work $(SLICE_WORK)/scan_flush

slice-scan-flush-selftest:
	if $(SLICE_FLUSH) --work $(SLICE_WORK)/scan_flush_cut --cut 2 > $(SLICE_WORK)/scan_flush_cut.log 2>&1; then \
	    echo "scan_flush passed a cut chain"; exit 1; fi
	grep -q '^scan flush FAILED' $(SLICE_WORK)/scan_flush_cut.log
	@echo "slice-scan-flush-selftest: the cut chain was caught"

slice-cts: platform
	$(SLICE_LATE) do-cts

slice-grt: platform
	$(SLICE_LATE) do-5_1_grt

slice-route: platform
	$(SLICE_LATE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(SLICE_SCAN_RESULTS)/5_route.odb $(SLICE_SCAN_RESULTS)/5_route_routed.odb

# Timing ECO on the routed slice: threshold-flavour swaps that keep every wire
# (flow/scripts/eco_vt.tcl), with the leaves of port registers more than
# SLICE_ECO_PORT_EARLY ps ahead of their mean slowed too, and the drivers of
# nets with a pin over SLICE_ECO_SLEW_TARGET ps at SS made faster (80% of the
# 320 ps limit: the flow's extraction is not sign-off's, and the slice's worst
# pin read 314.8 ps in sign-off at commit 2c4ec07), from the router's database
# to the 5_route.odb that the final stage reads. The flow's run target does not pass on the
# tool's exit status, so the new database is checked for.
SLICE_ECO_SETUP_MARGIN ?= 10
SLICE_ECO_HOLD_MARGIN ?= 5
SLICE_ECO_HOLD_SETUP_GUARD ?= 40
SLICE_ECO_PORT_EARLY ?= 40
SLICE_ECO_SLEW_TARGET ?= 256
.PHONY: slice-eco
slice-eco: platform
	rm -f $(SLICE_SCAN_RESULTS)/5_4_eco.odb $(SLICE_SCAN_RESULTS)/5_4_eco.sdc $(SLICE_SCAN_RESULTS)/5_4_eco.spef
	$(SLICE_LATE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
	    ECO_INPUT=5_route_routed.odb ECO_SPEF=$(SLICE_SCAN_RESULTS)/5_4_eco.spef
	test -s $(SLICE_SCAN_RESULTS)/5_4_eco.spef
	$(SLICE_LATE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_vt.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    ECO_INPUT=5_route_routed.odb ECO_OUTPUT=5_4_eco.odb ECO_SPEF=$(SLICE_SCAN_RESULTS)/5_4_eco.spef \
	    ECO_SETUP_MARGIN=$(SLICE_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(SLICE_ECO_HOLD_MARGIN) \
	    ECO_HOLD_SETUP_GUARD=$(SLICE_ECO_HOLD_SETUP_GUARD) ECO_PORT_EARLY=$(SLICE_ECO_PORT_EARLY) \
	    ECO_SLEW_TARGET=$(SLICE_ECO_SLEW_TARGET)
	test -s $(SLICE_SCAN_RESULTS)/5_4_eco.odb -a -s $(SLICE_SCAN_RESULTS)/5_4_eco.sdc
	cp $(SLICE_SCAN_RESULTS)/5_4_eco.odb $(SLICE_SCAN_RESULTS)/5_route.odb
	cp $(SLICE_SCAN_RESULTS)/5_4_eco.sdc $(SLICE_SCAN_RESULTS)/5_route.sdc

slice-final: platform
	$(SLICE_LATE) do-finish do-gds

# Views for the top
SLICE_VIEWS := $(SLICE_WORK)/views

# Late and early timing views of each corner, and the abstract
# The three corners run side by side, one session each (the sessions' output
# is in 7_views_CORNER.out beside the views, and in the flow's logs).
slice-views: platform
	mkdir -p $(SLICE_VIEWS)
	pids=; for corner in slow typical fast; do \
	    rm -f $(SLICE_VIEWS)/cull_slice_$$corner.lib $(SLICE_VIEWS)/cull_slice_$${corner}_clock_tree.txt \
	        $(SLICE_VIEWS)/cull_slice_$${corner}_early.lib; \
	    $(SLICE_LATE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
	        SLICE_VIEW_CORNER=$$corner SLICE_VIEWS=$(SLICE_VIEWS) \
	        SLICE_FUNC_SDC=$(CURDIR)/constraints/cull_slice_func.sdc > $(SLICE_VIEWS)/7_views_$$corner.out 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in slow typical fast; do \
	    test -s $(SLICE_VIEWS)/cull_slice_$${corner}_early.lib || { tail -n 20 $(SLICE_VIEWS)/7_views_$$corner.out; status=1; }; \
	done; \
	grep -h '^output tables' $(foreach corner,slow typical fast,$(SLICE_VIEWS)/7_views_$(corner).out); \
	exit $$status
	cp $(SLICE_SCAN_RESULTS)/6_final.v $(SLICE_VIEWS)/cull_slice.v

# Scan insertion to GDS, in that order
slice-late:
	$(MAKE) slice-scan
	$(MAKE) slice-cts
	$(MAKE) slice-grt
	$(MAKE) slice-route
	$(MAKE) slice-eco
	$(MAKE) slice-final

# Cell list on the final database and netlist
slice-final-cell-list: cell-list-selftest
	$(PYTHON) scripts/check_cell_list.py $(SLICE_SCAN_RESULTS)/6_final.v
	$(PYTHON) scripts/check_cell_list.py $(SLICE_SCAN_RESULTS)/6_final.odb

# Layout picture for the run records
slice-image:
	klayout -zz -r flow/cull_slice/layout_image.py -rd gds=$(SLICE_SCAN_RESULTS)/6_final.gds -rd png=runs/cull_slice_layout.png
