# Cull unit build
# Flow and hand-off rules of each level live beside its flow settings.

SHELL     := /bin/bash
BUILD     ?= build
THREADS   ?= 8
PYTHON    ?= python3
export TMPDIR ?= /tmp

.PHONY: all model cases bench signoff

all: handoff

-include flow/common.mk
-include flow/cull_slice/rules.mk
-include flow/cull_unit/rules.mk
-include flow/cull_unit/scan.mk
-include flow/handoff.mk
-include flow/handoff_timing.mk
-include flow/layout_checks.mk
-include flow/view_checks.mk
-include flow/model_accuracy.mk
-include model/murphi/rules.mk
-include tests/rules.mk
-include scripts/assertions.mk
-include scripts/pictures.mk
-include scripts/own_checks.mk

.PHONY: ci
ci:
	bash scripts/ci.sh

# Both levels from a clean build folder to GDS, sign-off and the project's own
# checks; hours on eight threads, outside CI
signoff:
	bash scripts/signoff.sh
