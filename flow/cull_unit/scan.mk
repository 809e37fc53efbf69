# cull_unit scan insertion and the flush through all sixteen chains

# The step starts the variant 'scan' from the placed top, as the slice's does.
.PHONY: cull_unit-scan cull_unit-scan-flush cull_unit-scan-flush-selftest

cull_unit-scan: platform
	$(TOP_LATE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_scan.tcl RUN_LOG_NAME_STEM=3_6_scan \
	    TOP_PLACED_ODB=../base/3_place.odb TOP_PLACED_SDC=../base/3_place.sdc

# Scan flush
# Each chain shifts a random pattern through the top's scanned netlist and the
# netlist of the slice's views in Icarus, with cell models from the typical
# Liberty. The check is seen to fail on a chain cut half way in the top.
TOP_FLUSH_SLICE_NETLIST ?= $(SLICE_WORK)/views/cull_slice.v
# The tree step stitches the chains again, so a netlist from it or later
# takes the chain file that it wrote.
TOP_FLUSH_NETLIST ?= $(TOP_SCAN_RESULTS)/3_place_scan.v
TOP_FLUSH_CHAINS ?= $(TOP_SCAN_RESULTS)/scan_chains.txt
TOP_FLUSH = $(PYTHON) flow/cull_unit/scan_flush.py --netlist $(TOP_FLUSH_NETLIST) \
    --chains $(TOP_FLUSH_CHAINS) \
    --slice-netlist $(TOP_FLUSH_SLICE_NETLIST) \
    --slice-chains $(SLICE_SCAN_RESULTS)/scan_chains.txt \
    --libs $(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(PLATFORM_COPY)/lib/NLDM/asap7sc7p5t_$(group)_*VT_TT_*)) \
    --models $(foreach macro,fakeram7_128x64 fakeram_256x64 fakeregfile_128x64,rtl/macro_models/$(macro).v)

cull_unit-scan-flush:
	$(TOP_FLUSH) --work $(TOP_DIR)/scan_flush

cull_unit-scan-flush-selftest:
	if $(TOP_FLUSH) --work $(TOP_DIR)/scan_flush_cut --cut 5 > $(TOP_DIR)/scan_flush_cut.log 2>&1; then \
	    echo "scan_flush passed a cut chain"; exit 1; fi
	grep -q '^scan flush FAILED' $(TOP_DIR)/scan_flush_cut.log
	@echo "cull_unit-scan-flush-selftest: the cut chain was caught"
