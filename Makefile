# Conch-TLT build
SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4

.PHONY: all model lint synth place route signoff clean-build

all: place

include tools/tools.mk
include tools/pnr.mk
include flow/flow.mk
-include flow/backend.mk
-include flow/top_backend.mk
-include scripts/flat.mk
-include scripts/checks.mk
-include scripts/paths.mk
-include scripts/sram.mk
-include flow/handoff.mk

model:
	$(MAKE) -C model

# CHECKS OF THE PROJECT
.PHONY: ci check-withdrawn signoff
check-withdrawn:
	! scripts/check_withdrawn.sh tests/cases/withdrawn_macro.v > /dev/null 2>&1
	! scripts/check_withdrawn.sh tests/cases/withdrawn_macro.def > /dev/null 2>&1
	scripts/check_withdrawn.sh $(wildcard $(BUILD)/*/synth.v $(BUILD)/*/4_place.v $(BUILD)/*/4_place.def $(BUILD)/*/final.v $(BUILD)/*/final.def $(BUILD)/*/final.gds)

ci:
	scripts/ci.sh

# Every level from synthesis to GDS, then sign-off and the project's own checks.
signoff:
	scripts/signoff.sh
