# Hand-off views of both levels for chip integration

HANDOFF_DIR ?= $(BUILD)/handoff
TOP_VIEWS   ?= $(TOP_DIR)/views

# Logs and scratch files of the hand-off's own sessions, kept out of the
# levels' flow folders
HANDOFF_WORK ?= $(HANDOFF_DIR)/work
HANDOFF_RUN   = run LOG_DIR=$(abspath $(HANDOFF_WORK)) OBJECTS_DIR=$(abspath $(HANDOFF_WORK)) \
                REPORTS_DIR=$(abspath $(HANDOFF_WORK))

.PHONY: handoff slice-handoff slice-handoff-sdc cull_unit-top-views cull_unit-handoff cull_unit-handoff-sdc
.PHONY: cull_unit-clock-insertion cull_unit-final-cell-list pin-order cull_unit-check-final cull_unit-check-final-selftest

# Constraints of each mode at each corner
# The flow's 6_final.sdc holds its repair constraints, not a mode's, so each
# mode is read on the routed database and written out with its reference
# pins resolved. The flow's run target does not pass on the tool's exit
# status, so every file is checked for.
slice-handoff-sdc: platform
	mkdir -p $(HANDOFF_DIR)/cull_slice
	for mode in func shift; do for corner in slow typical fast; do \
	    rm -f $(HANDOFF_DIR)/cull_slice/cull_slice_$${mode}_$$corner.sdc; \
	    $(SLICE_LATE) $(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_sdc.tcl \
	        RUN_LOG_NAME_STEM=cull_slice_sdc_$${mode}_$$corner HANDOFF_CORNER=$$corner \
	        HANDOFF_MACRO_LIBS=$(PLATFORM_COPY)/lib/NLDM/fakeram7_128x64.lib \
	        HANDOFF_SDC_SOURCE=$(CURDIR)/constraints/cull_slice_$$mode.sdc \
	        HANDOFF_SDC=$(abspath $(HANDOFF_DIR))/cull_slice/cull_slice_$${mode}_$$corner.sdc; \
	    test -s $(HANDOFF_DIR)/cull_slice/cull_slice_$${mode}_$$corner.sdc || exit 1; \
	done; done

cull_unit-handoff-sdc: platform
	mkdir -p $(HANDOFF_DIR)/cull_unit
	for mode in func shift; do for corner in slow typical fast; do \
	    rm -f $(HANDOFF_DIR)/cull_unit/cull_unit_$${mode}_$$corner.sdc; \
	    $(TOP_FINAL_LATE) $(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_sdc.tcl \
	        RUN_LOG_NAME_STEM=cull_unit_sdc_$${mode}_$$corner HANDOFF_CORNER=$$corner \
	        HANDOFF_MACRO_LIBS="$(foreach name,fakeram_256x64 fakeregfile_128x64,$(PLATFORM_COPY)/lib/NLDM/$(name).lib) $(abspath $(TOP_SLICE_VIEWS))/cull_slice_$$corner.lib" \
	        HANDOFF_SDC_SOURCE=$(CURDIR)/constraints/cull_unit_$$mode.sdc \
	        HANDOFF_SDC=$(abspath $(HANDOFF_DIR))/cull_unit/cull_unit_$${mode}_$$corner.sdc; \
	    test -s $(HANDOFF_DIR)/cull_unit/cull_unit_$${mode}_$$corner.sdc || exit 1; \
	done; done

slice-handoff: slice-handoff-sdc
	mkdir -p $(HANDOFF_DIR)/cull_slice
	cp $(SLICE_SCAN_RESULTS)/6_final.gds $(HANDOFF_DIR)/cull_slice/cull_slice.gds
	cp $(SLICE_SCAN_RESULTS)/6_final.v $(HANDOFF_DIR)/cull_slice/cull_slice.v
	cp $(SLICE_SCAN_RESULTS)/6_final.spef $(HANDOFF_DIR)/cull_slice/cull_slice.spef
	cp $(SLICE_VIEWS)/cull_slice.lef $(foreach corner,slow typical fast,$(SLICE_VIEWS)/cull_slice_$(corner).lib \
	    $(SLICE_VIEWS)/cull_slice_$(corner)_early.lib) $(HANDOFF_DIR)/cull_slice/

# The three corners run side by side, one session each
cull_unit-top-views: platform
	mkdir -p $(TOP_VIEWS) $(HANDOFF_WORK)
	pids=; for corner in slow typical fast; do \
	    rm -f $(TOP_VIEWS)/cull_unit_$$corner.lib $(TOP_VIEWS)/cull_unit_$${corner}_clock_tree.txt \
	        $(TOP_VIEWS)/cull_unit_$${corner}_early.lib; \
	    $(TOP_FINAL_LATE) $(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/top_views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
	        VIEW_CORNER=$$corner VIEW_DIR=$(abspath $(TOP_VIEWS)) \
	        VIEW_SDC=$(CURDIR)/constraints/cull_unit_func.sdc > $(HANDOFF_WORK)/7_views_$$corner.out 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in slow typical fast; do \
	    test -s $(TOP_VIEWS)/cull_unit_$${corner}_early.lib || { tail -n 20 $(HANDOFF_WORK)/7_views_$$corner.out; status=1; }; \
	done; \
	grep -h '^output tables' $(foreach corner,slow typical fast,$(HANDOFF_WORK)/7_views_$(corner).out); \
	exit $$status
	$(TOP_LEF_SUPPLY_PINS)

# Insertion delay of both clocks at each corner, the slices' own trees included
cull_unit-clock-insertion: platform
	mkdir -p $(HANDOFF_DIR)/cull_unit
	for corner in slow typical fast; do \
	    rm -f $(abspath $(HANDOFF_WORK))/clock_insertion_$$corner.txt; \
	    $(TOP_FINAL_LATE) $(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/top_clock_insertion.tcl \
	        RUN_LOG_NAME_STEM=clock_insertion_$$corner VIEW_CORNER=$$corner \
	        VIEW_SDC=$(CURDIR)/constraints/cull_unit_func.sdc \
	        INSERTION_FILE=$(abspath $(HANDOFF_WORK))/clock_insertion_$$corner.txt; \
	    test -s $(HANDOFF_WORK)/clock_insertion_$$corner.txt || exit 1; \
	done
	$(PYTHON) scripts/clock_insertion_table.py --database $(TOP_FINAL_RESULTS)/6_final.odb \
	    --out $(HANDOFF_DIR)/cull_unit/cull_unit_clock_insertion.rst \
	    $(foreach corner,slow typical fast,$(HANDOFF_WORK)/clock_insertion_$(corner).txt)

cull_unit-handoff: cull_unit-top-views cull_unit-handoff-sdc cull_unit-clock-insertion
	mkdir -p $(HANDOFF_DIR)/cull_unit
	openroad -python -no_splash -exit scripts/pin_order.py --database $(TOP_FINAL_RESULTS)/6_final.odb \
	    --out $(HANDOFF_DIR)/cull_unit/cull_unit_pin_order.rst
	cp $(TOP_FINAL_RESULTS)/6_final.gds $(HANDOFF_DIR)/cull_unit/cull_unit.gds
	cp $(TOP_FINAL_RESULTS)/6_final.v $(HANDOFF_DIR)/cull_unit/cull_unit.v
	cp $(TOP_FINAL_RESULTS)/6_final.spef $(HANDOFF_DIR)/cull_unit/cull_unit.spef
	cp $(TOP_VIEWS)/cull_unit.lef $(foreach corner,slow typical fast,$(TOP_VIEWS)/cull_unit_$(corner).lib \
	    $(TOP_VIEWS)/cull_unit_$(corner)_early.lib) $(HANDOFF_DIR)/cull_unit/

handoff: slice-handoff cull_unit-handoff

# Cell list on the top's final database and netlist
cull_unit-final-cell-list: cell-list-selftest
	$(PYTHON) scripts/check_cell_list.py $(TOP_FINAL_RESULTS)/6_final.v
	$(PYTHON) scripts/check_cell_list.py $(TOP_FINAL_RESULTS)/6_final.odb

# Pin order
# The team's written pin order is the committed doc/pin_order.rst, generated
# here from the routed top. The floorplan check holds every database to it.
PIN_ORDER_DIR      ?= $(BUILD)/pin_order
PIN_ORDER_DATABASE ?= $(TOP_FINAL_RESULTS)/6_final.odb

pin-order:
	rm -f $(PIN_ORDER_DIR)/pin_order.rst
	openroad -python -no_splash -exit scripts/pin_order.py --database $(PIN_ORDER_DATABASE) \
	    --out $(PIN_ORDER_DIR)/pin_order.rst
	cp $(PIN_ORDER_DIR)/pin_order.rst doc/pin_order.rst

# The floorplan check on the routed top
cull_unit-check-final:
	CHECK_DATABASE=$(PIN_ORDER_DATABASE) CHECK_CONFIG=flow/cull_unit/config.mk \
	    openroad -no_init -no_splash -exit -threads 2 scripts/check_floorplan.tcl

# The floorplan check on a copy of the routed top with one pin a track off,
# a signal wire on M8 and a cut chain, which it must fail
cull_unit-check-final-selftest:
	mkdir -p $(PIN_ORDER_DIR)
	rm -f $(PIN_ORDER_DIR)/routed_bad.odb
	GOOD_DATABASE=$(PIN_ORDER_DATABASE) BAD_DATABASE=$(PIN_ORDER_DIR)/routed_bad.odb \
	    openroad -no_init -no_splash -exit tests/cases/routed_bad/break.tcl
	if CHECK_DATABASE=$(PIN_ORDER_DIR)/routed_bad.odb CHECK_CONFIG=flow/cull_unit/config.mk \
	    openroad -no_init -no_splash -exit -threads 2 scripts/check_floorplan.tcl > $(PIN_ORDER_DIR)/routed_bad.log; then \
	    echo "check_floorplan passed a broken routed top"; exit 1; fi
	grep -q '^FAIL pin_order: .*moved 1: {surv_data\[40\] (east M6 [0-9.]*, table east M6 [0-9.]*)}' $(PIN_ORDER_DIR)/routed_bad.log
	grep -q '^PASS pins: ' $(PIN_ORDER_DIR)/routed_bad.log
	grep -q '^FAIL layers: routed signal nets [0-9]*, above M7: 1,' $(PIN_ORDER_DIR)/routed_bad.log
	grep -q '^FAIL chains: 15 of 16 ' $(PIN_ORDER_DIR)/routed_bad.log
	rm -f $(PIN_ORDER_DIR)/routed_bad.odb
	@echo "cull_unit-check-final-selftest: the moved pin, the M8 wire and the cut chain were caught"

# The top's hand-off views read back as chip integration would: the LEF alone
# with the kit's technology LEF against the routed top's size, pins and bumps,
# and each Liberty view's arcs counted (scripts/handoff_read.tcl)
HANDOFF_READ = openroad -no_init -no_splash -exit scripts/handoff_read.tcl
.PHONY: cull_unit-handoff-read cull_unit-handoff-read-selftest
cull_unit-handoff-read:
	HANDOFF_LEVEL=cull_unit HANDOFF_VIEWS=$(HANDOFF_DIR)/cull_unit TECH_LEF=$(KIT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	    POWER_CONFIG=signoff/cull_unit.toml DATABASE=$(TOP_FINAL_RESULTS)/6_final.odb $(HANDOFF_READ)

# A copy of the views with one LEF pin a track off, the fast view gone, the
# supply pin of the westernmost VDD strap removed and the M9 obstruction 1 um
# past the north edge, which the read-back must fail
cull_unit-handoff-read-selftest:
	rm -rf $(HANDOFF_WORK)/read_bad && mkdir -p $(HANDOFF_WORK)/read_bad
	cp $(HANDOFF_DIR)/cull_unit/* $(HANDOFF_WORK)/read_bad/
	rm $(HANDOFF_WORK)/read_bad/cull_unit_fast.lib
	$(PYTHON) tests/cases/handoff_bad/break_lef.py --lef $(HANDOFF_WORK)/read_bad/cull_unit.lef \
	    --move-pin 'surv_data[40]' --drop-supply-at M9 29.2 9.0 --obstruction-past M9
	if HANDOFF_LEVEL=cull_unit HANDOFF_VIEWS=$(HANDOFF_WORK)/read_bad TECH_LEF=$(KIT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	    POWER_CONFIG=signoff/cull_unit.toml DATABASE=$(TOP_FINAL_RESULTS)/6_final.odb $(HANDOFF_READ) \
	    > $(HANDOFF_WORK)/read_bad.log 2>&1; then \
	    echo "handoff_read passed broken views"; exit 1; fi
	grep -q '^FAIL view cull_unit_fast.lib missing' $(HANDOFF_WORK)/read_bad.log
	grep -q '^FAIL LEF pins differ from the routed cull_unit: surv_data\[40\]' $(HANDOFF_WORK)/read_bad.log
	grep -q '^FAIL bumps on no supply pin of their net: 21, VDD M9 29.200 9.000;' $(HANDOFF_WORK)/read_bad.log
	grep -q '^FAIL LEF obstruction past the outline: M9 ' $(HANDOFF_WORK)/read_bad.log
	@echo "cull_unit-handoff-read-selftest: the missing view, the moved pin, the missing bump pin and the obstruction past the edge were caught"
