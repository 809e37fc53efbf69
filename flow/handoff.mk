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

# Constraints of each mode
# The flow's 6_final.sdc holds its repair constraints, not a mode's, so each
# mode is read on the routed database and written out with its reference
# pins resolved. The flow's run target does not pass on the tool's exit
# status, so every file is checked for.
slice-handoff-sdc: platform
	mkdir -p $(HANDOFF_DIR)/cull_slice
	for mode in func shift; do \
	    rm -f $(HANDOFF_DIR)/cull_slice/cull_slice_$$mode.sdc; \
	    $(SLICE_LATE) $(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=cull_slice_sdc_$$mode \
	        HANDOFF_SDC_SOURCE=$(CURDIR)/constraints/cull_slice_$$mode.sdc \
	        HANDOFF_SDC=$(abspath $(HANDOFF_DIR))/cull_slice/cull_slice_$$mode.sdc; \
	    test -s $(HANDOFF_DIR)/cull_slice/cull_slice_$$mode.sdc || exit 1; \
	done

cull_unit-handoff-sdc: platform
	mkdir -p $(HANDOFF_DIR)/cull_unit
	for mode in func shift; do \
	    rm -f $(HANDOFF_DIR)/cull_unit/cull_unit_$$mode.sdc; \
	    $(TOP_LATE) $(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=cull_unit_sdc_$$mode \
	        HANDOFF_SDC_SOURCE=$(CURDIR)/constraints/cull_unit_$$mode.sdc \
	        HANDOFF_SDC=$(abspath $(HANDOFF_DIR))/cull_unit/cull_unit_$$mode.sdc; \
	    test -s $(HANDOFF_DIR)/cull_unit/cull_unit_$$mode.sdc || exit 1; \
	done

slice-handoff: slice-handoff-sdc
	mkdir -p $(HANDOFF_DIR)/cull_slice
	cp $(SLICE_SCAN_RESULTS)/6_final.gds $(HANDOFF_DIR)/cull_slice/cull_slice.gds
	cp $(SLICE_SCAN_RESULTS)/6_final.v $(HANDOFF_DIR)/cull_slice/cull_slice.v
	cp $(SLICE_SCAN_RESULTS)/6_final.spef $(HANDOFF_DIR)/cull_slice/cull_slice.spef
	cp $(SLICE_VIEWS)/cull_slice.lef $(SLICE_VIEWS)/cull_slice_slow.lib $(SLICE_VIEWS)/cull_slice_typical.lib \
	    $(SLICE_VIEWS)/cull_slice_fast.lib $(HANDOFF_DIR)/cull_slice/

cull_unit-top-views: platform
	for corner in slow typical fast; do \
	    rm -f $(TOP_VIEWS)/cull_unit_$$corner.lib; \
	    $(TOP_LATE) $(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/top_views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
	        VIEW_CORNER=$$corner VIEW_DIR=$(abspath $(TOP_VIEWS)) \
	        VIEW_SDC=$(CURDIR)/constraints/cull_unit_func.sdc; \
	    test -s $(TOP_VIEWS)/cull_unit_$$corner.lib || exit 1; \
	done

# Insertion delay of both clocks at each corner, the slices' own trees included
cull_unit-clock-insertion: platform
	mkdir -p $(HANDOFF_DIR)/cull_unit
	for corner in slow typical fast; do \
	    rm -f $(abspath $(HANDOFF_WORK))/clock_insertion_$$corner.txt; \
	    $(TOP_LATE) $(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/top_clock_insertion.tcl \
	        RUN_LOG_NAME_STEM=clock_insertion_$$corner VIEW_CORNER=$$corner \
	        VIEW_SDC=$(CURDIR)/constraints/cull_unit_func.sdc \
	        INSERTION_FILE=$(abspath $(HANDOFF_WORK))/clock_insertion_$$corner.txt; \
	    test -s $(HANDOFF_WORK)/clock_insertion_$$corner.txt || exit 1; \
	done
	$(PYTHON) scripts/clock_insertion_table.py --database $(TOP_SCAN_RESULTS)/6_final.odb \
	    --out $(HANDOFF_DIR)/cull_unit/cull_unit_clock_insertion.rst \
	    $(foreach corner,slow typical fast,$(HANDOFF_WORK)/clock_insertion_$(corner).txt)

cull_unit-handoff: cull_unit-top-views cull_unit-handoff-sdc cull_unit-clock-insertion
	mkdir -p $(HANDOFF_DIR)/cull_unit
	openroad -python -no_splash -exit scripts/pin_order.py --database $(TOP_SCAN_RESULTS)/6_final.odb \
	    --out $(HANDOFF_DIR)/cull_unit/cull_unit_pin_order.rst
	cp $(TOP_SCAN_RESULTS)/6_final.gds $(HANDOFF_DIR)/cull_unit/cull_unit.gds
	cp $(TOP_SCAN_RESULTS)/6_final.v $(HANDOFF_DIR)/cull_unit/cull_unit.v
	cp $(TOP_SCAN_RESULTS)/6_final.spef $(HANDOFF_DIR)/cull_unit/cull_unit.spef
	cp $(TOP_VIEWS)/cull_unit.lef $(TOP_VIEWS)/cull_unit_slow.lib $(TOP_VIEWS)/cull_unit_typical.lib \
	    $(TOP_VIEWS)/cull_unit_fast.lib $(HANDOFF_DIR)/cull_unit/

handoff: slice-handoff cull_unit-handoff

# Cell list on the top's final database and netlist
cull_unit-final-cell-list: cell-list-selftest
	$(PYTHON) scripts/check_cell_list.py $(TOP_SCAN_RESULTS)/6_final.v
	$(PYTHON) scripts/check_cell_list.py $(TOP_SCAN_RESULTS)/6_final.odb

# Pin order
# The team's written pin order is the committed doc/pin_order.rst, generated
# here from the routed top. The floorplan check holds every database to it.
PIN_ORDER_DIR      ?= $(BUILD)/pin_order
PIN_ORDER_DATABASE ?= $(TOP_SCAN_RESULTS)/6_final.odb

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
# with the kit's technology LEF against the routed top's size and pins, and
# each Liberty view's arcs counted (scripts/handoff_read.tcl)
HANDOFF_READ = openroad -no_init -no_splash -exit scripts/handoff_read.tcl
.PHONY: cull_unit-handoff-read cull_unit-handoff-read-selftest
cull_unit-handoff-read:
	HANDOFF_TOP=$(HANDOFF_DIR)/cull_unit TECH_LEF=$(KIT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	    DATABASE=$(TOP_SCAN_RESULTS)/6_final.odb $(HANDOFF_READ)

# A copy of the views with one LEF pin a track off and the fast view gone,
# which the read-back must fail
cull_unit-handoff-read-selftest:
	rm -rf $(HANDOFF_WORK)/read_bad && mkdir -p $(HANDOFF_WORK)/read_bad
	cp $(HANDOFF_DIR)/cull_unit/* $(HANDOFF_WORK)/read_bad/
	rm $(HANDOFF_WORK)/read_bad/cull_unit_fast.lib
	$(PYTHON) -c "import re,sys; p=sys.argv[1]; s=open(p).read(); i=s.index('PIN surv_data[40]'); j=i+re.search(r'\\sRECT\\s', s[i:]).start()+1; k=s.index(';', j); r=s[j:k].split(); r[2]='%.3f' % (float(r[2])+0.048); r[4]='%.3f' % (float(r[4])+0.048); open(p,'w').write(s[:j]+' '.join(r)+' '+s[k:])" $(HANDOFF_WORK)/read_bad/cull_unit.lef
	if HANDOFF_TOP=$(HANDOFF_WORK)/read_bad TECH_LEF=$(KIT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	    DATABASE=$(TOP_SCAN_RESULTS)/6_final.odb $(HANDOFF_READ) > $(HANDOFF_WORK)/read_bad.log 2>&1; then \
	    echo "handoff_read passed broken views"; exit 1; fi
	grep -q '^FAIL view cull_unit_fast.lib missing' $(HANDOFF_WORK)/read_bad.log
	grep -q '^FAIL LEF pins differ from the routed top: surv_data\[40\]' $(HANDOFF_WORK)/read_bad.log
	@echo "cull_unit-handoff-read-selftest: the missing view and the moved pin were caught"
