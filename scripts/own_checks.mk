# The project's own checks beside sign-off: four-state reset run

OWN_CHECKS_DIR ?= $(BUILD)/own_checks
FOUR_STATE_DIR  = $(OWN_CHECKS_DIR)/four_state

.PHONY: four-state-reset four-state-reset-gates four-state-reset-selftest

# Four-state reset
four-state-reset:
	$(PYTHON) scripts/four_state_reset.py --work $(FOUR_STATE_DIR)/rtl

FOUR_STATE_TOP_NETLIST   ?= $(BUILD)/cull_unit/results/asap7/cull_unit/base/6_final.v
FOUR_STATE_SLICE_NETLIST ?= $(BUILD)/cull_slice/results/asap7/cull_slice/scan/6_final.v

four-state-reset-gates: platform
	$(PYTHON) scripts/four_state_reset.py --work $(FOUR_STATE_DIR)/gates \
	    --netlists $(FOUR_STATE_TOP_NETLIST) $(FOUR_STATE_SLICE_NETLIST) \
	    --libs $(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(PLATFORM_COPY)/lib/NLDM/asap7sc7p5t_$(group)_*VT_TT_*))

# The survivor valid register without its reset, which the run must catch
four-state-reset-selftest:
	rm -rf $(FOUR_STATE_DIR)/fault
	mkdir -p $(FOUR_STATE_DIR)/fault
	cp -r rtl $(FOUR_STATE_DIR)/fault/
	patch -d $(FOUR_STATE_DIR)/fault -p1 < tests/cases/four_state_fault/no_surv_valid_reset.patch
	if $(PYTHON) scripts/four_state_reset.py --work $(FOUR_STATE_DIR)/fault/out --rtl-root $(FOUR_STATE_DIR)/fault \
	    > $(FOUR_STATE_DIR)/fault.log 2>&1; then \
	    echo "four_state_reset passed a survivor valid without reset"; exit 1; fi
	grep -q '^four-state reset: FAIL RTL: .* unknown control samples' $(FOUR_STATE_DIR)/fault.log
	grep -q '^ready 0: unknown: surv_valid = xx' $(FOUR_STATE_DIR)/fault.log
	@echo "four-state-reset-selftest: the register without reset was caught"
