# cull_unit scan insertion and the flush through all sixteen chains

# The step starts the variant 'scan' from the placed top, as the slice's does.
.PHONY: cull_unit-scan cull_unit-scan-flush cull_unit-scan-flush-selftest

cull_unit-scan: platform
	$(TOP_LATE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_scan.tcl RUN_LOG_NAME_STEM=3_6_scan \
	    TOP_PLACED_ODB=../base/3_place.odb TOP_PLACED_SDC=../base/3_place.sdc

