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
