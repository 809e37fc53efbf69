# Arcs of both levels' Liberty views, in their folders and in the hand-off

VIEW_ARCS_DIR ?= $(BUILD)/view_arcs
VIEW_ARCS      = $(PYTHON) scripts/view_arcs.py

.PHONY: view-arcs view-arcs-selftest

view-arcs:
	$(VIEW_ARCS) --views cull_slice=$(SLICE_VIEWS) --views cull_unit=$(TOP_VIEWS) --handoff $(HANDOFF_DIR) \
	    --insertion $(HANDOFF_DIR)/cull_unit/cull_unit_clock_insertion.rst

# A copy of the top's views with one AXI4-Lite input's arcs deleted, the fast
# view's latest rising sink set 50 ps before its earliest, one output's arc
# deleted from the typical early view, another's slow early table set 50 ps
# after the late one and a third's slow early output slew made to fall with
# the load, which the check must fail; and the real views against a copy of
# the clock insertion table whose FF earliest sinks are 5 ps later
view-arcs-selftest:
	rm -rf $(VIEW_ARCS_DIR)/bad && mkdir -p $(VIEW_ARCS_DIR)/bad
	cp $(TOP_VIEWS)/cull_unit_*.lib $(TOP_VIEWS)/cull_unit_*_clock_tree.txt $(VIEW_ARCS_DIR)/bad/
	$(PYTHON) tests/cases/view_arcs_bad/break.py $(VIEW_ARCS_DIR)/bad
	if $(VIEW_ARCS) --views cull_unit=$(VIEW_ARCS_DIR)/bad > $(VIEW_ARCS_DIR)/bad.log 2>&1; then \
	    echo "view_arcs passed broken views"; exit 1; fi
	grep -q '^FAIL cull_unit slow views: axi_wdata\[5\] is an input without setup_rising against clk$$' $(VIEW_ARCS_DIR)/bad.log
	grep -q '^FAIL cull_unit slow views: axi_wdata\[5\] is an input without hold_rising against clk$$' $(VIEW_ARCS_DIR)/bad.log
	grep -q '^FAIL cull_unit slow views: AXI4-Lite 23 of 24 read inputs and 37 of 37 driven outputs' $(VIEW_ARCS_DIR)/bad.log
	grep -q '^FAIL cull_unit fast views: clk max_clock_tree_path rise -\?[0-9.]* below min_clock_tree_path rise [0-9.]*$$' $(VIEW_ARCS_DIR)/bad.log
	grep -q '^PASS cull_unit typical views: clock tree path of clk ' $(VIEW_ARCS_DIR)/bad.log
	grep -q '^FAIL cull_unit typical views, early: surv_valid\[0\] has 0 arcs in the early view, 1 in the late$$' $(VIEW_ARCS_DIR)/bad.log
	grep -q '^FAIL cull_unit slow views, early: surv_data\[40\] cell_rise [0-9.]* ps in the early view, after the late view.s [0-9.]*$$' \
	    $(VIEW_ARCS_DIR)/bad.log
	grep -q '^FAIL cull_unit slow views, early: surv_data\[41\] rise_transition in the early view falls from [0-9.]* to [0-9.]* ps as the load grows$$' \
	    $(VIEW_ARCS_DIR)/bad.log
	tail -1 $(VIEW_ARCS_DIR)/bad.log | grep -q '^view arcs: FAIL$$'
	$(PYTHON) tests/cases/view_arcs_bad/break_insertion.py $(HANDOFF_DIR)/cull_unit/cull_unit_clock_insertion.rst \
	    $(VIEW_ARCS_DIR)/bad_insertion.rst
	if $(VIEW_ARCS) --views cull_unit=$(TOP_VIEWS) --insertion $(VIEW_ARCS_DIR)/bad_insertion.rst \
	    > $(VIEW_ARCS_DIR)/bad_insertion.log 2>&1; then \
	    echo "view_arcs passed a clock insertion table 5 ps late at FF"; exit 1; fi
	grep -q '^FAIL cull_unit fast: derated clk latency of the view session ' $(VIEW_ARCS_DIR)/bad_insertion.log
	@echo "view-arcs-selftest: the deleted AXI4-Lite arcs, the inverted clock tree path, the missing early arc, the late early table, the falling early slew and the late insertion table were caught"
