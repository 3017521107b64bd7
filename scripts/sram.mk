# SRAM PATHS
# The bank's read cycle and the paths into its macros, on sign-off's netlist and parasitics at SS,
# with the macro's late arcs derated by sign-off's 10% and by the kit's SS to TT ratio on the
# standard cells (1.24). Every path must keep its setup at both.
SRAM ?= $(BUILD)/sram$(GRADE_SUFFIX)
SRAM_SIGNOFF ?= $(BUILD)/signoff/$(BANK_LEVEL)
SRAM_DERATES ?= 0.10 0.24
SRAM_STA ?= sta -no_init -no_splash -threads 1 -exit

.PHONY: sram-paths sram-paths-selftest

sram_session = mkdir -p $(1) && SRAM_TOP=tlt_bank SRAM_LIBS="$(LIB_SS)" SRAM_NETLIST=$(SRAM_SIGNOFF)/layout/final.v \
    SRAM_PARASITICS=$(SRAM_SIGNOFF)/parasitics/SS.spef SRAM_SDC=constraints/$(BANK_LEVEL).func.sdc \
    SRAM_CELL=$(MACRO) SRAM_DERATES="$(2)" SRAM_OUT=$(1) $(SRAM_STA) scripts/sram_paths.tcl > $(1)/sta.log 2>&1

sram-paths:
	@rm -rf $(SRAM)/run
	@$(call sram_session,$(SRAM)/run,$(SRAM_DERATES)); status=$$?; grep '^SRAM' $(SRAM)/run/sta.log; exit $$status

# A derate that no macro path can carry must fail the check.
sram-paths-selftest:
	@rm -rf $(SRAM)/selftest
	@if $(call sram_session,$(SRAM)/selftest,1.50); then \
	    echo "sram paths self-test: a derate of 1.50 passed" >&2; exit 1; fi
	@grep -q '^SRAM result FAIL, ' $(SRAM)/selftest/sta.log \
	    || { echo "sram paths self-test: failed for another reason" >&2; grep '^SRAM' $(SRAM)/selftest/sta.log >&2; exit 1; }
	@echo "sram paths self-test: a derate of 1.50 failed as it should"
