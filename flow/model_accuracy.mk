# Model accuracy of the hand-off Liberty views

HANDOFF_DIR         ?= $(BUILD)/handoff
MODEL_ACCURACY_DIR  ?= $(BUILD)/model_accuracy
MODEL_ACCURACY_LIBS ?= $(PLATFORM_COPY)/lib/NLDM
MODEL_ACCURACY_LOAD ?= 4

# The views are written with no transition at the inputs. 10 ps is about what
# the BUFx4 that the constraints assume gives into one pin (12.8 ps at SS), so
# the comparison also sees what the views' scalar check arcs leave out.
MODEL_ACCURACY_INPUT_TRANSITION ?= 10

MODEL_ACCURACY = $(PYTHON) scripts/model_accuracy.py --libs $(MODEL_ACCURACY_LIBS) \
                 --load $(MODEL_ACCURACY_LOAD) --input-transition $(MODEL_ACCURACY_INPUT_TRANSITION)

.PHONY: model-accuracy model-accuracy-selftest

# Both levels, every corner
model-accuracy:
	$(MODEL_ACCURACY) --handoff $(HANDOFF_DIR) --work $(MODEL_ACCURACY_DIR)/work \
	    --report $(MODEL_ACCURACY_DIR)/model_accuracy.rst

# A copy of the slice's typical views with 50 ps more setup on pos_data[5] in
# the late view and evt_backface 30 ps later in the early view, which the
# check must name
MODEL_ACCURACY_SELFTEST = $(MODEL_ACCURACY_DIR)/selftest
model-accuracy-selftest:
	rm -rf $(MODEL_ACCURACY_SELFTEST) && mkdir -p $(MODEL_ACCURACY_SELFTEST)/handoff/cull_slice
	ln -s $(abspath $(HANDOFF_DIR))/cull_slice/cull_slice.v $(abspath $(HANDOFF_DIR))/cull_slice/cull_slice.spef \
	    $(abspath $(HANDOFF_DIR))/cull_slice/cull_slice.lef $(MODEL_ACCURACY_SELFTEST)/handoff/cull_slice/
	$(PYTHON) tests/cases/view_shifted/shift.py --port 'pos_data[5]' --add 50 \
	    $(HANDOFF_DIR)/cull_slice/cull_slice_typical.lib $(MODEL_ACCURACY_SELFTEST)/handoff/cull_slice/cull_slice_typical.lib
	$(PYTHON) tests/cases/view_shifted/shift.py --port evt_backface --arc rising_edge --add 30 \
	    $(HANDOFF_DIR)/cull_slice/cull_slice_typical_early.lib \
	    $(MODEL_ACCURACY_SELFTEST)/handoff/cull_slice/cull_slice_typical_early.lib
	if $(MODEL_ACCURACY) --handoff $(MODEL_ACCURACY_SELFTEST)/handoff --levels cull_slice --corners typical \
	    --work $(MODEL_ACCURACY_SELFTEST)/work --report $(MODEL_ACCURACY_SELFTEST)/model_accuracy.rst \
	    > $(MODEL_ACCURACY_SELFTEST)/check.log 2>&1; then \
	    echo "model_accuracy passed views with a shifted setup arc and a shifted early clock-to-output arc"; exit 1; fi
	grep -E -q '^FAIL cull_slice typical: outlier pos_data\[5\] setup: .* difference \+(4[7-9]|5[0-3])\.[0-9]+ ps' \
	    $(MODEL_ACCURACY_SELFTEST)/check.log
	grep -E -q '^FAIL cull_slice typical: outlier evt_backface earliest: .* difference \+(2[5-9]|3[0-3])\.[0-9]+ ps' \
	    $(MODEL_ACCURACY_SELFTEST)/check.log
	grep -q '^model accuracy: FAIL' $(MODEL_ACCURACY_SELFTEST)/check.log
	@echo "model-accuracy-selftest: the shifted setup arc of pos_data[5] and the late early arc of evt_backface were caught"
