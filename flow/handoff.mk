# Hand-off views of both levels for chip integration

HANDOFF_DIR ?= $(BUILD)/handoff
TOP_VIEWS    = $(TOP_DIR)/views

.PHONY: handoff slice-handoff cull_unit-top-views cull_unit-handoff cull_unit-final-cell-list

slice-handoff:
	mkdir -p $(HANDOFF_DIR)/cull_slice
	cp $(SLICE_SCAN_RESULTS)/6_final.gds $(HANDOFF_DIR)/cull_slice/cull_slice.gds
	cp $(SLICE_SCAN_RESULTS)/6_final.v $(HANDOFF_DIR)/cull_slice/cull_slice.v
	cp $(SLICE_SCAN_RESULTS)/6_final.spef $(HANDOFF_DIR)/cull_slice/cull_slice.spef
	cp $(SLICE_SCAN_RESULTS)/6_final.sdc $(HANDOFF_DIR)/cull_slice/cull_slice.sdc
	cp $(SLICE_VIEWS)/cull_slice.lef $(SLICE_VIEWS)/cull_slice_slow.lib $(SLICE_VIEWS)/cull_slice_typical.lib \
	    $(SLICE_VIEWS)/cull_slice_fast.lib $(HANDOFF_DIR)/cull_slice/

cull_unit-top-views: platform
	for corner in slow typical fast; do \
	    $(TOP_LATE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
	        VIEW_CORNER=$$corner VIEW_DIR=$(abspath $(TOP_VIEWS)) \
	        VIEW_SDC=$(CURDIR)/constraints/cull_unit_func.sdc || exit 1; \
	done

cull_unit-handoff: cull_unit-top-views
	mkdir -p $(HANDOFF_DIR)/cull_unit
	cp $(TOP_SCAN_RESULTS)/6_final.gds $(HANDOFF_DIR)/cull_unit/cull_unit.gds
	cp $(TOP_SCAN_RESULTS)/6_final.v $(HANDOFF_DIR)/cull_unit/cull_unit.v
	cp $(TOP_SCAN_RESULTS)/6_final.spef $(HANDOFF_DIR)/cull_unit/cull_unit.spef
	cp $(TOP_SCAN_RESULTS)/6_final.sdc $(HANDOFF_DIR)/cull_unit/cull_unit.sdc
	cp $(TOP_VIEWS)/cull_unit.lef $(TOP_VIEWS)/cull_unit_slow.lib $(TOP_VIEWS)/cull_unit_typical.lib \
	    $(TOP_VIEWS)/cull_unit_fast.lib $(HANDOFF_DIR)/cull_unit/

handoff: slice-handoff cull_unit-handoff

# Cell list on the top's final database and netlist
cull_unit-final-cell-list: cell-list-selftest
	$(PYTHON) scripts/check_cell_list.py $(TOP_SCAN_RESULTS)/6_final.v
	$(PYTHON) scripts/check_cell_list.py $(TOP_SCAN_RESULTS)/6_final.odb
