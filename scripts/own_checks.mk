# The project's own checks beside sign-off: four-state reset run, control clock runs and flat timing

OWN_CHECKS_DIR   ?= $(BUILD)/own_checks
FOUR_STATE_DIR    = $(OWN_CHECKS_DIR)/four_state
CONTROL_CLOCK_DIR = $(OWN_CHECKS_DIR)/control_clock
FLAT_DIR          = $(OWN_CHECKS_DIR)/flat_timing

.PHONY: four-state-reset four-state-reset-gates four-state-reset-selftest flat-timing flat-timing-estimate flat-timing-selftest
.PHONY: control-clock-reset control-clock-reset-gates control-clock-reset-selftest

# Four-state reset
four-state-reset:
	$(PYTHON) scripts/four_state_reset.py --work $(FOUR_STATE_DIR)/rtl

FOUR_STATE_TOP_NETLIST   ?= $(BUILD)/cull_unit/results/asap7/cull_unit/scan/6_final.v
FOUR_STATE_SLICE_NETLIST ?= $(BUILD)/cull_slice/results/asap7/cull_slice/scan/6_final.v

FOUR_STATE_LIBS = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(PLATFORM_COPY)/lib/NLDM/asap7sc7p5t_$(group)_*VT_TT_*))

four-state-reset-gates: platform
	$(PYTHON) scripts/four_state_reset.py --work $(FOUR_STATE_DIR)/gates \
	    --netlists $(FOUR_STATE_TOP_NETLIST) $(FOUR_STATE_SLICE_NETLIST) --libs $(FOUR_STATE_LIBS)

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

# Control clock through resets
# The gate-level runs read the same netlists as the four-state run. Each
# gate-level run takes about 45 s and 1.4 GB, the compile about 3 GB.
CONTROL_CLOCK_JOBS ?= 2

control-clock-reset:
	$(PYTHON) scripts/control_clock_reset.py --work $(CONTROL_CLOCK_DIR)/rtl --jobs $(CONTROL_CLOCK_JOBS)

control-clock-reset-gates: platform
	$(PYTHON) scripts/control_clock_reset.py --work $(CONTROL_CLOCK_DIR)/gates --jobs $(CONTROL_CLOCK_JOBS) \
	    --netlists $(FOUR_STATE_TOP_NETLIST) $(FOUR_STATE_SLICE_NETLIST) --libs $(FOUR_STATE_LIBS)

# The release's control clock, whose enable stays unknown through the
# power-up control reset, and three broken gates on the fixed one: two edges
# in a row, no running in a control reset, and the gate enabled from
# ctl_phase before its register. Each must fail with its own lines.
CONTROL_CLOCK_FAULT = $(CONTROL_CLOCK_DIR)/fault

control-clock-reset-selftest:
	rm -rf $(CONTROL_CLOCK_FAULT)
	mkdir -p $(CONTROL_CLOCK_FAULT)/base
	cp -r rtl $(CONTROL_CLOCK_FAULT)/base/
	cp flow/cull_unit/base_rtl/control_clock.v $(CONTROL_CLOCK_FAULT)/base/rtl/top/control_clock.v
	if $(PYTHON) scripts/control_clock_reset.py --work $(CONTROL_CLOCK_FAULT)/base/out --rtl-root $(CONTROL_CLOCK_FAULT)/base \
	    --jobs $(CONTROL_CLOCK_JOBS) > $(CONTROL_CLOCK_FAULT)/base.log 2>&1; then \
	    echo "control_clock_reset passed the release's control clock"; exit 1; fi
	grep -q '^control clock: FAIL RTL: 22 of 24 runs failed' $(CONTROL_CLOCK_FAULT)/base.log
	grep -q '^powerup_together_p0: gate enable or ctl_clk unknown at 16 rising edges of clk, the last at edge 19$$' $(CONTROL_CLOCK_FAULT)/base.log
	grep -q '^control_alone_p1: gate enable x before rising edge 4$$' $(CONTROL_CLOCK_FAULT)/base.log
	for fault in two_edges:control_held_high_p0 no_reset_run:control_held_low_p0 unregistered_phase:core_alone_p0; do \
	    name=$${fault%%:*}; \
	    mkdir -p $(CONTROL_CLOCK_FAULT)/$$name; \
	    cp -r rtl $(CONTROL_CLOCK_FAULT)/$$name/; \
	    patch -d $(CONTROL_CLOCK_FAULT)/$$name -p1 < tests/cases/control_clock_fault/$$name.patch || exit 1; \
	    if $(PYTHON) scripts/control_clock_reset.py --work $(CONTROL_CLOCK_FAULT)/$$name/out \
	        --rtl-root $(CONTROL_CLOCK_FAULT)/$$name --runs $${fault##*:} > $(CONTROL_CLOCK_FAULT)/$$name.log 2>&1; then \
	        echo "control_clock_reset passed the fault $$name"; exit 1; fi; \
	done
	grep -q '^control_held_high_p0: ctl_clk rose at rising edges [0-9]* and [0-9]* of clk$$' $(CONTROL_CLOCK_FAULT)/two_edges.log
	grep -q '^miss: no ctl_clk edge at rising edges 66 and 67 of clk with the control reset in force$$' \
	    $(CONTROL_CLOCK_FAULT)/no_reset_run/out/control_held_low_p0.log
	grep -q '^miss: read of 0x00 gave 0000002a, expected 0000001f (a control reset in between)$$' \
	    $(CONTROL_CLOCK_FAULT)/no_reset_run/out/control_held_low_p0.log
	grep -q '^miss: ctl_clk 0 at rising edge [0-9]* of clk after ctl_phase 1$$' \
	    $(CONTROL_CLOCK_FAULT)/unregistered_phase/out/core_alone_p0.log
	@echo "control-clock-reset-selftest: the release's control clock and the three broken gates were caught"

# Flat timing
FLAT_TOP_NETLIST   ?= $(BUILD)/cull_unit/results/asap7/cull_unit/scan/6_final.v
FLAT_TOP_SPEF      ?= $(BUILD)/cull_unit/results/asap7/cull_unit/scan/6_final.spef
FLAT_TOP_DATABASE  ?= $(BUILD)/cull_unit/results/asap7/cull_unit/base/3_place.odb
FLAT_SLICE_NETLIST ?= $(BUILD)/cull_slice/results/asap7/cull_slice/scan/6_final.v
FLAT_SLICE_SPEF    ?= $(BUILD)/cull_slice/results/asap7/cull_slice/scan/6_final.spef
FLAT_SLICE_LIB     ?= $(BUILD)/cull_slice/views/cull_slice_slow.lib
FLAT_MACRO_LIBS     = $(foreach name,fakeram7_128x64 fakeram_256x64 fakeregfile_128x64,$(PLATFORM_COPY)/lib/NLDM/$(name).lib)
FLAT_SDC            = func=constraints/cull_unit_func.sdc shift=constraints/cull_unit_shift.sdc
FLAT_SLICE_SDC      = func=constraints/cull_slice_func.sdc shift=constraints/cull_slice_shift.sdc
FLAT_COMMON         = --slice-netlist $(FLAT_SLICE_NETLIST) --slice-spef $(FLAT_SLICE_SPEF) \
                      --libs $(PLATFORM_COPY)/lib/NLDM --macro-libs $(FLAT_MACRO_LIBS) \
                      --sdc $(FLAT_SDC) --slice-sdc $(FLAT_SLICE_SDC) --jobs 2

# Each corner reads its own extraction, so a full run takes one call a corner.
# Every call times both modes, setup and hold.
FLAT_CORNERS ?= slow fast

flat-timing: platform
	$(PYTHON) scripts/flat_timing.py --work $(FLAT_DIR)/routed $(FLAT_COMMON) --corners $(FLAT_CORNERS) \
	    --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF)

# Until the top is routed: its parasitics estimated from placement, clocks ideal
flat-timing-estimate: platform
	$(PYTHON) scripts/flat_timing.py --work $(FLAT_DIR)/estimate $(FLAT_COMMON) --estimate \
	    --top-database $(FLAT_TOP_DATABASE) --rc $(PLATFORM_COPY)/setRC.tcl --slice-lib $(FLAT_SLICE_LIB)

# Flat timing on broken inputs
# A run without the shift constraints and an absent SPEF stop early. A slice
# netlist with one cell of an unknown master, a slice SPEF without one net, the
# clock cut to 600 ps, and functional constraints that no longer hold scan_en
# and leave the survivor outputs free must each be named as a miss, and shift
# mode must still be timed. The top is the placement estimate unless
# FLAT_SELFTEST_TOP names the routed netlist and SPEF.
FLAT_SELFTEST_DIR  = $(FLAT_DIR)/selftest
FLAT_SELFTEST_TOP ?= --estimate --top-database $(FLAT_TOP_DATABASE) --rc $(PLATFORM_COPY)/setRC.tcl --slice-lib $(FLAT_SLICE_LIB)

flat-timing-selftest: platform
	rm -rf $(FLAT_SELFTEST_DIR)
	mkdir -p $(FLAT_SELFTEST_DIR)
	if $(PYTHON) scripts/flat_timing.py --work $(FLAT_SELFTEST_DIR)/one_mode $(FLAT_COMMON) $(FLAT_SELFTEST_TOP) \
	    --sdc func=constraints/cull_unit_func.sdc > $(FLAT_SELFTEST_DIR)/one_mode.log 2>&1; then \
	    echo "flat_timing passed without shift mode"; exit 1; fi
	grep -q '^flat timing: FAIL no constraints for mode shift$$' $(FLAT_SELFTEST_DIR)/one_mode.log
	if $(PYTHON) scripts/flat_timing.py --work $(FLAT_SELFTEST_DIR)/absent $(FLAT_COMMON) $(FLAT_SELFTEST_TOP) \
	    --slice-spef $(FLAT_SELFTEST_DIR)/absent.spef > $(FLAT_SELFTEST_DIR)/absent.log 2>&1; then \
	    echo "flat_timing passed without a slice SPEF"; exit 1; fi
	grep -q '^flat timing: FAIL missing slice SPEF' $(FLAT_SELFTEST_DIR)/absent.log
	sed '0,/^ *INVx[0-9]*_ASAP7_75t_[A-Z]* /s//  MISSING_CELL /' $(FLAT_SLICE_NETLIST) > $(FLAT_SELFTEST_DIR)/slice.v
	grep -q '^  MISSING_CELL ' $(FLAT_SELFTEST_DIR)/slice.v
	awk '/^\*D_NET/ { count++ } count == 100 && !cut { if (/^\*END/) cut = 1; next } { print }' \
	    $(FLAT_SLICE_SPEF) > $(FLAT_SELFTEST_DIR)/slice.spef
	sed -e 's/-period 952 /-period 600 /' -e '/^set_case_analysis 0 \[get_ports scan_en\]$$/d' \
	    -e '/^set_output_delay .*surv_valid\* surv_data\*/d' constraints/cull_unit_func.sdc > $(FLAT_SELFTEST_DIR)/func.sdc
	grep -q -- '-period 600 ' $(FLAT_SELFTEST_DIR)/func.sdc
	! grep -q 'case_analysis 0 \[get_ports scan_en\]' $(FLAT_SELFTEST_DIR)/func.sdc
	! grep -q '^set_output_delay .*surv_data' $(FLAT_SELFTEST_DIR)/func.sdc
	if $(PYTHON) scripts/flat_timing.py --work $(FLAT_SELFTEST_DIR)/broken $(FLAT_COMMON) $(FLAT_SELFTEST_TOP) \
	    --slice-netlist $(FLAT_SELFTEST_DIR)/slice.v --slice-spef $(FLAT_SELFTEST_DIR)/slice.spef \
	    --sdc func=$(FLAT_SELFTEST_DIR)/func.sdc shift=constraints/cull_unit_shift.sdc \
	    --corners slow > $(FLAT_SELFTEST_DIR)/broken.log 2>&1; then \
	    echo "flat_timing passed broken inputs"; exit 1; fi
	grep -q '^miss: func SS: unlinked cell MISSING_CELL$$' $(FLAT_SELFTEST_DIR)/broken.log
	grep -q '^miss: func SS: [1-9][0-9]* unannotated and' $(FLAT_SELFTEST_DIR)/broken.log
	grep -q '^miss: func SS: setup slack -' $(FLAT_SELFTEST_DIR)/broken.log
	grep -q '^miss: func SS: slice pin u_slice0/scan_en at X, its func constraints hold 0$$' $(FLAT_SELFTEST_DIR)/broken.log
	grep -q '^miss: func SS: [1-9][0-9]* endpoints without a check' $(FLAT_SELFTEST_DIR)/broken.log
	grep -q '^  surv_data\[0\]$$' $(FLAT_SELFTEST_DIR)/broken/func_slow/unconstrained.rpt
	grep -q '^shift SS setup: worst ' $(FLAT_SELFTEST_DIR)/broken.log
	grep -q '^shift SS hold: worst ' $(FLAT_SELFTEST_DIR)/broken.log
	@echo "flat-timing-selftest: the missing mode, the absent SPEF, the unknown cell, the missing net, the short clock, the free scan enable and the unchecked outputs were caught"
