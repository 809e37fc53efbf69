# Testbench cases, written by the reference model

.PHONY: model-test

cases:
	$(PYTHON) tests/generate_cases.py

model-test:
	$(PYTHON) model/test_cull_model.py

# Tested rate of the workload in each order of culled and surviving triangles
# in a batch: the four sign-off orders and one random order of every batch.
# RATE_ORDERS_RTL names another copy of rtl/ to run, for example one with
# another queue depth.
RATE_ORDERS_DIR     ?= $(BUILD)/rate_orders
RATE_ORDERS_RTL     ?= .
RATE_ORDERS_THREADS ?= 3
RATE_ORDERS         ?= workload workload_rings workload_shift2 workload_shift5n workload_shuffled

.PHONY: rate-orders
rate-orders:
	THREADS=$(RATE_ORDERS_THREADS) tests/rate_orders.sh $(RATE_ORDERS_DIR) $(RATE_ORDERS_RTL) $(RATE_ORDERS)

# The bench's runs on the RTL from all ones and from three random starts
# (tests/unknown_starts.sh). The self-test removes the tie of the index
# FIFO's fourth lane-wrap bit, which reads 0 from sign-off's zero start and
# must fail here.
UNKNOWN_STARTS_DIR     ?= $(BUILD)/unknown_starts
UNKNOWN_STARTS_THREADS ?= 3

.PHONY: unknown-starts unknown-starts-selftest
unknown-starts:
	THREADS=$(UNKNOWN_STARTS_THREADS) tests/unknown_starts.sh $(UNKNOWN_STARTS_DIR)/rtl .

unknown-starts-selftest:
	rm -rf $(UNKNOWN_STARTS_DIR)/fault
	mkdir -p $(UNKNOWN_STARTS_DIR)/fault
	cp -r rtl $(UNKNOWN_STARTS_DIR)/fault/
	patch -d $(UNKNOWN_STARTS_DIR)/fault -p1 < tests/cases/unknown_start_fault/lane_wrap_undriven.patch
	if THREADS=$(UNKNOWN_STARTS_THREADS) tests/unknown_starts.sh $(UNKNOWN_STARTS_DIR)/fault/out $(UNKNOWN_STARTS_DIR)/fault \
	    > $(UNKNOWN_STARTS_DIR)/fault.log 2>&1; then \
	    echo "unknown_starts passed the index FIFO with an undriven lane-wrap bit"; exit 1; fi
	grep -q '^unknown starts: 0 of 48 runs passed, 48 failed$$' $(UNKNOWN_STARTS_DIR)/fault.log
	grep -q '^FAIL test=workload from ones (exit 0): BENCH FAIL workload cycle [0-9]*: descriptor ' $(UNKNOWN_STARTS_DIR)/fault/out/results.txt
	@echo "unknown-starts-selftest: the undriven lane-wrap bit was caught in every run"
