# The project's own checks beside sign-off: four-state reset run and flat timing

OWN_CHECKS_DIR ?= $(BUILD)/own_checks
FOUR_STATE_DIR  = $(OWN_CHECKS_DIR)/four_state
FLAT_DIR        = $(OWN_CHECKS_DIR)/flat_timing

.PHONY: four-state-reset four-state-reset-gates four-state-reset-selftest flat-timing flat-timing-estimate flat-timing-selftest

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

# Flat timing
FLAT_TOP_NETLIST   ?= $(BUILD)/cull_unit/results/asap7/cull_unit/base/6_final.v
FLAT_TOP_SPEF      ?= $(BUILD)/cull_unit/results/asap7/cull_unit/base/6_final.spef
FLAT_TOP_DATABASE  ?= $(BUILD)/cull_unit/results/asap7/cull_unit/base/3_place.odb
FLAT_SLICE_NETLIST ?= $(BUILD)/cull_slice/results/asap7/cull_slice/scan/6_final.v
FLAT_SLICE_SPEF    ?= $(BUILD)/cull_slice/results/asap7/cull_slice/scan/6_final.spef
FLAT_SLICE_LIB     ?= $(BUILD)/cull_slice/views/cull_slice_slow.lib
FLAT_MACRO_LIBS     = $(foreach name,fakeram7_128x64 fakeram_256x64 fakeregfile_128x64,$(PLATFORM_COPY)/lib/NLDM/$(name).lib)
FLAT_SDC            = func=constraints/cull_unit_func.sdc shift=constraints/cull_unit_shift.sdc
FLAT_COMMON         = --slice-netlist $(FLAT_SLICE_NETLIST) --slice-spef $(FLAT_SLICE_SPEF) \
                      --libs $(PLATFORM_COPY)/lib/NLDM --macro-libs $(FLAT_MACRO_LIBS) --sdc $(FLAT_SDC) --jobs 2

# Each corner reads its own extraction, so a full run takes one call a corner
FLAT_CORNERS ?= slow fast

flat-timing: platform
	$(PYTHON) scripts/flat_timing.py --work $(FLAT_DIR)/routed $(FLAT_COMMON) --corners $(FLAT_CORNERS) \
	    --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF)

# Until the top is routed: its parasitics estimated from placement, clocks ideal
flat-timing-estimate: platform
	$(PYTHON) scripts/flat_timing.py --work $(FLAT_DIR)/estimate $(FLAT_COMMON) --estimate \
	    --top-database $(FLAT_TOP_DATABASE) --rc $(PLATFORM_COPY)/setRC.tcl --slice-lib $(FLAT_SLICE_LIB)

# Flat timing on broken inputs
# An absent SPEF stops the run. A slice netlist with one cell of an unknown
# master, a slice SPEF without one net and the clock cut to 600 ps must each be
# named as a miss. The top is the placement estimate unless FLAT_SELFTEST_TOP
# names the routed netlist and SPEF.
FLAT_SELFTEST_DIR  = $(FLAT_DIR)/selftest
FLAT_SELFTEST_TOP ?= --estimate --top-database $(FLAT_TOP_DATABASE) --rc $(PLATFORM_COPY)/setRC.tcl --slice-lib $(FLAT_SLICE_LIB)

flat-timing-selftest: platform
	rm -rf $(FLAT_SELFTEST_DIR)
	mkdir -p $(FLAT_SELFTEST_DIR)
	if $(PYTHON) scripts/flat_timing.py --work $(FLAT_SELFTEST_DIR)/absent $(FLAT_COMMON) $(FLAT_SELFTEST_TOP) \
	    --slice-spef $(FLAT_SELFTEST_DIR)/absent.spef > $(FLAT_SELFTEST_DIR)/absent.log 2>&1; then \
	    echo "flat_timing passed without a slice SPEF"; exit 1; fi
	grep -q '^flat timing: FAIL missing slice SPEF' $(FLAT_SELFTEST_DIR)/absent.log
	sed '0,/^ *INVx[0-9]*_ASAP7_75t_[A-Z]* /s//  MISSING_CELL /' $(FLAT_SLICE_NETLIST) > $(FLAT_SELFTEST_DIR)/slice.v
	grep -q '^  MISSING_CELL ' $(FLAT_SELFTEST_DIR)/slice.v
	awk '/^\*D_NET/ { count++ } count == 100 && !cut { if (/^\*END/) cut = 1; next } { print }' \
	    $(FLAT_SLICE_SPEF) > $(FLAT_SELFTEST_DIR)/slice.spef
	sed 's/-period 952 /-period 600 /' constraints/cull_unit_func.sdc > $(FLAT_SELFTEST_DIR)/func.sdc
	grep -q -- '-period 600 ' $(FLAT_SELFTEST_DIR)/func.sdc
	if $(PYTHON) scripts/flat_timing.py --work $(FLAT_SELFTEST_DIR)/broken $(FLAT_COMMON) $(FLAT_SELFTEST_TOP) \
	    --slice-netlist $(FLAT_SELFTEST_DIR)/slice.v --slice-spef $(FLAT_SELFTEST_DIR)/slice.spef \
	    --sdc func=$(FLAT_SELFTEST_DIR)/func.sdc --corners slow > $(FLAT_SELFTEST_DIR)/broken.log 2>&1; then \
	    echo "flat_timing passed broken inputs"; exit 1; fi
	grep -q '^miss: func SS setup: unlinked cell MISSING_CELL$$' $(FLAT_SELFTEST_DIR)/broken.log
	grep -q '^miss: func SS setup: [1-9][0-9]* unannotated and' $(FLAT_SELFTEST_DIR)/broken.log
	grep -q '^miss: func SS setup: setup slack -' $(FLAT_SELFTEST_DIR)/broken.log
	@echo "flat-timing-selftest: the absent SPEF, the unknown cell, the missing net and the short clock were caught"
