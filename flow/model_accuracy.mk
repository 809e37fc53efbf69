# Model accuracy of the hand-off Liberty views

HANDOFF_DIR         ?= $(BUILD)/handoff
MODEL_ACCURACY_DIR  ?= $(BUILD)/model_accuracy
MODEL_ACCURACY_LIBS ?= $(PLATFORM_COPY)/lib/NLDM
MODEL_ACCURACY_LOADS ?= 0 4 16

# The views are written with no transition at the inputs. 10 ps is about what
# the BUFx4 that the constraints assume gives into one pin (12.8 ps at SS), so
# the comparison also sees what the views' scalar check arcs leave out.
MODEL_ACCURACY_INPUT_TRANSITION ?= 10

MODEL_ACCURACY = $(PYTHON) scripts/model_accuracy.py --libs $(MODEL_ACCURACY_LIBS) \
                 --loads $(MODEL_ACCURACY_LOADS) --input-transition $(MODEL_ACCURACY_INPUT_TRANSITION)

.PHONY: model-accuracy model-accuracy-selftest

# Both levels, every corner
model-accuracy:
	$(MODEL_ACCURACY) --handoff $(HANDOFF_DIR) --work $(MODEL_ACCURACY_DIR)/work \
	    --report $(MODEL_ACCURACY_DIR)/model_accuracy.rst

# A copy of the slice's typical views with 50 ps more setup on pos_data[5] in
# the late view, evt_backface 30 ps later in the early view, and evt_tested's
# late clock-to-output tables 1 ps later for each fF of load (right at 0 fF,
# 16 ps late at 16 fF), which the check must name, the last at 16 fF alone
MODEL_ACCURACY_SELFTEST = $(MODEL_ACCURACY_DIR)/selftest
model-accuracy-selftest:
	rm -rf $(MODEL_ACCURACY_SELFTEST) && mkdir -p $(MODEL_ACCURACY_SELFTEST)/handoff/cull_slice
	ln -s $(abspath $(HANDOFF_DIR))/cull_slice/cull_slice.v $(abspath $(HANDOFF_DIR))/cull_slice/cull_slice.spef \
	    $(abspath $(HANDOFF_DIR))/cull_slice/cull_slice.lef $(MODEL_ACCURACY_SELFTEST)/handoff/cull_slice/
	$(PYTHON) tests/cases/view_shifted/shift.py --port 'pos_data[5]' --add 50 \
	    $(HANDOFF_DIR)/cull_slice/cull_slice_typical.lib $(MODEL_ACCURACY_SELFTEST)/cull_slice_typical_setup.lib
	$(PYTHON) tests/cases/view_shifted/shift.py --port evt_tested --arc rising_edge --add 0 --per-ff 1 \
	    $(MODEL_ACCURACY_SELFTEST)/cull_slice_typical_setup.lib $(MODEL_ACCURACY_SELFTEST)/handoff/cull_slice/cull_slice_typical.lib
	$(PYTHON) tests/cases/view_shifted/shift.py --port evt_backface --arc rising_edge --add 30 \
	    $(HANDOFF_DIR)/cull_slice/cull_slice_typical_early.lib \
	    $(MODEL_ACCURACY_SELFTEST)/handoff/cull_slice/cull_slice_typical_early.lib
	if $(MODEL_ACCURACY) --handoff $(MODEL_ACCURACY_SELFTEST)/handoff --levels cull_slice --corners typical \
	    --work $(MODEL_ACCURACY_SELFTEST)/work --report $(MODEL_ACCURACY_SELFTEST)/model_accuracy.rst \
	    > $(MODEL_ACCURACY_SELFTEST)/check.log 2>&1; then \
	    echo "model_accuracy passed views with shifted setup and clock-to-output arcs"; exit 1; fi
	for load in 0 4 16; do \
	    grep -E -q "^FAIL cull_slice typical $$load fF: outlier pos_data\[5\] setup: .* difference \+(4[7-9]|5[0-3])\.[0-9]+ ps" \
	        $(MODEL_ACCURACY_SELFTEST)/check.log || exit 1; \
	    grep -E -q "^FAIL cull_slice typical $$load fF: outlier evt_backface earliest: .* difference \+(2[5-9]|3[0-3])\.[0-9]+ ps" \
	        $(MODEL_ACCURACY_SELFTEST)/check.log || exit 1; \
	done
	grep -E -q '^FAIL cull_slice typical 16 fF: outlier evt_tested latest: .* difference \+1[3-9]\.[0-9]+ ps' \
	    $(MODEL_ACCURACY_SELFTEST)/check.log
	! grep -E -q '^FAIL cull_slice typical 0 fF: outlier evt_tested' $(MODEL_ACCURACY_SELFTEST)/check.log
	grep -q '^model accuracy: FAIL' $(MODEL_ACCURACY_SELFTEST)/check.log
	@echo "model-accuracy-selftest: the shifted setup arc of pos_data[5], the late early arc of evt_backface at each load and evt_tested's late table at 16 fF alone were caught"
