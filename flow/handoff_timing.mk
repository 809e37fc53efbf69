# The top's hand-off netlist, SPEF and SDC timed in OpenSTA as chip integration would

HANDOFF_TIMING_DIR ?= $(HANDOFF_DIR)/work/timing
HANDOFF_DESIGN     ?= cull_unit
HANDOFF_NETLIST    ?= $(HANDOFF_DIR)/cull_unit/cull_unit.v
HANDOFF_SLICE_LIB  ?= $(HANDOFF_DIR)/cull_slice/cull_slice_CORNER.lib
HANDOFF_SLICE_EARLY_LIB ?= $(HANDOFF_DIR)/cull_slice/cull_slice_CORNER_early.lib

# Each mode's constraints as written for each corner (CORNER is slow, typical
# or fast)
HANDOFF_FUNC_SDC   ?= $(HANDOFF_DIR)/cull_unit/cull_unit_func_CORNER.sdc
HANDOFF_SHIFT_SDC  ?= $(HANDOFF_DIR)/cull_unit/cull_unit_shift_CORNER.sdc

# One SPEF for every corner, or a pattern with CORNER for an extraction per
# corner
HANDOFF_SPEF ?= $(HANDOFF_DIR)/cull_unit/cull_unit.spef

HANDOFF_TIMING = $(PYTHON) scripts/handoff_timing.py --netlist $(HANDOFF_NETLIST) --design $(HANDOFF_DESIGN) --spef '$(HANDOFF_SPEF)' \
                 --libs $(PLATFORM_COPY)/lib/NLDM --slice-lib '$(HANDOFF_SLICE_LIB)' \
                 --slice-early-lib '$(HANDOFF_SLICE_EARLY_LIB)' \
                 --macro-libs $(foreach name,fakeram_256x64 fakeregfile_128x64,$(PLATFORM_COPY)/lib/NLDM/$(name).lib)

.PHONY: handoff-timing handoff-timing-selftest

handoff-timing: platform
	$(HANDOFF_TIMING) --work $(HANDOFF_TIMING_DIR)/run \
	    --sdc func=$(HANDOFF_FUNC_SDC) shift=$(HANDOFF_SHIFT_SDC)

# The slow corner's shift constraints without the output delays of
# scan_out[0], which must leave that port unconstrained
handoff-timing-selftest: platform
	rm -rf $(HANDOFF_TIMING_DIR)/selftest
	mkdir -p $(HANDOFF_TIMING_DIR)/selftest
	grep -v '^set_output_delay .*\[get_ports {scan_out\[0\]}\]$$' $(subst CORNER,slow,$(HANDOFF_SHIFT_SDC)) > $(HANDOFF_TIMING_DIR)/selftest/shift.sdc
	test $$(grep -c '^set_output_delay ' $(subst CORNER,slow,$(HANDOFF_SHIFT_SDC))) -eq $$(($$(grep -c '^set_output_delay ' $(HANDOFF_TIMING_DIR)/selftest/shift.sdc) + 2))
	if $(HANDOFF_TIMING) --work $(HANDOFF_TIMING_DIR)/selftest --corners slow \
	    --sdc shift=$(HANDOFF_TIMING_DIR)/selftest/shift.sdc > $(HANDOFF_TIMING_DIR)/selftest.log 2>&1; then \
	    echo "handoff_timing passed shift constraints without a scan_out[0] delay"; exit 1; fi
	grep -q '^shift SS: 1 unconstrained endpoint, .*: FAIL (1 unconstrained endpoint, see ' $(HANDOFF_TIMING_DIR)/selftest.log
	grep -q '^  scan_out\[0\]$$' $(HANDOFF_TIMING_DIR)/selftest/shift_slow/unconstrained.rpt
	grep -q '^handoff timing: FAIL$$' $(HANDOFF_TIMING_DIR)/selftest.log
	@echo "handoff-timing-selftest: the scan output without a delay was caught"
