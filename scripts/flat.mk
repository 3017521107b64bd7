# FLAT TIMING
# The sign-off netlists and parasitics of both levels are linked into one design and timed in one
# session for each mode and corner. FLAT_LEVEL=tlt_bank times the bank alone. A speed grade
# (GRADE=1250) takes its own levels' runs and constraints and writes to a folder of its own.
BUILD ?= build
FLAT ?= $(BUILD)/flat$(GRADE_SUFFIX)
FLAT_LEVEL ?= tlt_top
FLAT_STA ?= sta -no_init -no_splash -threads 1 -exit

.PHONY: flat-timing flat-timing-selftest

# INPUTS
FLAT_SIGNOFF ?= $(BUILD)/signoff
FLAT_BANK_NETLIST ?= $(FLAT_SIGNOFF)/$(BANK_LEVEL)/layout/final.v
FLAT_BANK_PARASITICS ?= $(FLAT_SIGNOFF)/$(BANK_LEVEL)/parasitics
# The top's sign-off run is that of its release configuration: the first ECO on the routed top in
# release 1.1, the grade's own top in a speed grade.
FLAT_TOP_CONFIG ?= $(if $(GRADE),$(TOP_LEVEL),tlt_top_eco1)
FLAT_TOP_NETLIST ?= $(FLAT_SIGNOFF)/$(FLAT_TOP_CONFIG)/layout/final.v
FLAT_TOP_PARASITICS ?= $(FLAT_SIGNOFF)/$(FLAT_TOP_CONFIG)/parasitics
FLAT_BANKS := $(addprefix u_bank_,0 1 2 3 4 5 6 7)

flat_netlists_tlt_bank = $(FLAT_BANK_NETLIST)
flat_netlists_tlt_top = $(FLAT_TOP_NETLIST) $(FLAT_BANK_NETLIST)
flat_parasitics_tlt_bank = / $(FLAT_BANK_PARASITICS)/$(1).spef
flat_parasitics_tlt_top = / $(FLAT_TOP_PARASITICS)/$(1).spef \
    $(foreach bank,$(FLAT_BANKS),$(bank) $(FLAT_BANK_PARASITICS)/$(1).spef)

# Ports timed on gpu_clk against the mean clock arrival
FLAT_PORTS_tlt_top := rnd_* cmp_*
FLAT_PORTS_tlt_bank := rnd_* cmp_* rsp_*

# Port windows of the top, as group:clock:ports. The render and compute ports must leave the
# neighbouring registers FLAT_WINDOW_LIMIT on each side at every corner; the register port's
# window is given only.
FLAT_WINDOWS_tlt_top := rnd:gpu_clk:rnd_* cmp:gpu_clk:cmp_* \
    cfg:cfg_clk:cfg_req,cfg_write,cfg_addr*,cfg_wdata*,cfg_ack,cfg_rdata*
FLAT_WINDOW_JUDGED := rnd cmp
FLAT_WINDOW_LIMIT := 0.030
# A grade's render and compute port delays already hold 30 ps of window on each side (min -30 ps,
# max 30 ps over the share of the period), so its window is the port slack plus that.
FLAT_WINDOW_BUILT_IN := $(if $(GRADE),0.030)

# LIMITS
FLAT_INSERTION_LIMIT := 0.600
FLAT_SKEW_LIMIT := 0.100
FLAT_TYPICAL_DERATE := 0.10

# SESSIONS
# Setup and hold at every corner in the functional mode, for the port window, and clock arrival.
FLAT_SESSIONS := func_SS func_TT func_FF shift_SS shift_FF
FLAT_CHECKS_func_SS := setup hold clock
FLAT_CHECKS_func_TT := setup hold clock
FLAT_CHECKS_func_FF := setup hold clock
FLAT_CHECKS_shift_SS := setup hold
FLAT_CHECKS_shift_FF := hold

# LIBERTY
# The kit's clock gate arcs carry a when condition on ENA and SE. OpenSTA passes no clock edge through
# a gate whose enable is held at 1, which leaves its registers untimed in shift, so the sequential
# libraries are read from a run-time copy without the condition, as sign-off reads them.
flat_libs = $(foreach library,$(LIB_$(1)),$(if $(findstring _SEQ_,$(notdir $(library))),$(FLAT)/liberty/$(notdir $(library)),$(library)))

$(FLAT)/liberty/%.lib: $(PLATFORM_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed 's/^ *when : "(ENA) + (!ENA \* SE)";$$//' $< > $@.new
	@if cmp -s $< $@.new; then echo "flat timing: no clock gate condition in $<" >&2; rm -f $@.new; exit 1; fi
	mv $@.new $@

# RUN
# $(1) level, $(2) mode, $(3) corner, $(4) output folder, $(5) settings that replace the usual ones.
flat_session = mkdir -p $(4) && \
    FLAT_TOP=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_CHECKS="$(FLAT_CHECKS_$(2)_$(3))" \
    FLAT_LIBS="$(call flat_libs,$(3))" FLAT_NETLISTS="$(flat_netlists_$(1))" \
    FLAT_PARASITICS="$(call flat_parasitics_$(1),$(3))" FLAT_SDC=constraints/$(1)$(GRADE_SUFFIX).$(2).sdc \
    FLAT_CLOCK=gpu_clk FLAT_PORTS="$(FLAT_PORTS_$(1))" $(if $(filter func,$(2)),FLAT_WINDOWS="$(FLAT_WINDOWS_$(1))") \
    FLAT_WINDOW_LIMIT=$(FLAT_WINDOW_LIMIT)$(if $(FLAT_WINDOW_BUILT_IN), FLAT_WINDOW_BUILT_IN=$(FLAT_WINDOW_BUILT_IN)) \
    FLAT_WINDOW_JUDGED="$(FLAT_WINDOW_JUDGED)" FLAT_TYPICAL_CELLS=$(MACRO) FLAT_TYPICAL_DERATE=$(FLAT_TYPICAL_DERATE) \
    FLAT_INSERTION_LIMIT=$(FLAT_INSERTION_LIMIT) FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) FLAT_OUT=$(4) $(5) \
    $(FLAT_STA) scripts/flat_timing.tcl > $(4)/sta.log 2>&1

FLAT_RUN := $(FLAT)/$(FLAT_LEVEL)
FLAT_NAME := $(FLAT_LEVEL)$(GRADE_SUFFIX)

# Each session keeps its exit status and figures, so that one miss does not hide the others.
define flat_rule
$(FLAT_RUN)/$(1)_$(2)/status: FORCE $(call flat_libs,$(2))
	@rm -rf $$(@D)
	@echo "flat timing: $(FLAT_NAME) $(1) $(2)"
	-@$(call flat_session,$(FLAT_LEVEL),$(1),$(2),$$(@D)); echo $$$$? > $$@
	@grep '^FLAT ' $$(@D)/sta.log > $$(@D)/figures.txt || true
endef
$(foreach session,$(FLAT_SESSIONS),$(eval $(call flat_rule,$(firstword $(subst _, ,$(session))),$(lastword $(subst _, ,$(session))))))

flat_inputs = $(flat_netlists_$(FLAT_LEVEL)) \
    $(sort $(filter %.spef,$(foreach corner,SS TT FF,$(call flat_parasitics_$(FLAT_LEVEL),$(corner)))))

flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT_RUN)/$(session)/status)
	@echo "Flat timing of $(FLAT_NAME), inputs by SHA-256:" > $(FLAT_RUN)/flat_timing.txt
	@sha256sum $(flat_inputs) >> $(FLAT_RUN)/flat_timing.txt 2>&1 || true
	@cat $(foreach session,$(FLAT_SESSIONS),$(FLAT_RUN)/$(session)/figures.txt) >> $(FLAT_RUN)/flat_timing.txt
	@failed=""; \
	for session in $(FLAT_SESSIONS); do \
	    mode=$${session%_*}; corner=$${session#*_}; \
	    if ! grep -qx 0 $(FLAT_RUN)/$$session/status \
	        || ! grep -qx "FLAT result $$mode $$corner PASS" $(FLAT_RUN)/$$session/figures.txt; then \
	        failed="$$failed $$session"; \
	        grep -q "^FLAT result $$mode $$corner" $(FLAT_RUN)/$$session/figures.txt \
	            || { echo "FLAT error $$mode $$corner: session ended without a result"; \
	                 grep -v 'Warning 1212' $(FLAT_RUN)/$$session/sta.log | tail -5; } >> $(FLAT_RUN)/flat_timing.txt; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "FLAT $(FLAT_NAME) FAIL:$$failed" >> $(FLAT_RUN)/flat_timing.txt; \
	else echo "FLAT $(FLAT_NAME) PASS" >> $(FLAT_RUN)/flat_timing.txt; fi; \
	cat $(FLAT_RUN)/flat_timing.txt; \
	test -z "$$failed"

# SELF-TEST
# The bank alone, in the functional mode at SS, on each bad input. Every run must fail for the reason
# that its input gives, and a sed expression that changes nothing fails the self-test.
FLAT_SELFTEST := $(FLAT)/selftest
flat_expect = if $(call flat_session,tlt_bank,func,SS,$(FLAT_SELFTEST)/$(1),$(2)); then \
        echo "flat timing self-test: $(1) passed" >&2; exit 1; fi; \
    if ! grep -q '$(3)' $(FLAT_SELFTEST)/$(1)/sta.log; then \
        echo "flat timing self-test: $(1) failed for another reason" >&2; grep '^FLAT' $(FLAT_SELFTEST)/$(1)/sta.log >&2; exit 1; fi; \
    echo "flat timing self-test: $(1) failed as it should"; grep '$(3)' $(FLAT_SELFTEST)/$(1)/sta.log
flat_changed = if cmp -s $(1) $(2); then echo "flat timing self-test: $(notdir $(3)) changes nothing" >&2; exit 1; fi

flat-timing-selftest: $(call flat_libs,SS)
	rm -rf $(FLAT_SELFTEST)
	mkdir -p $(FLAT_SELFTEST)/input
# half of the bank's nets without parasitics
	sed -f tests/cases/flat_truncated_spef.sed $(FLAT_BANK_PARASITICS)/SS.spef > $(FLAT_SELFTEST)/input/truncated.spef
	@$(call flat_changed,$(FLAT_BANK_PARASITICS)/SS.spef,$(FLAT_SELFTEST)/input/truncated.spef,tests/cases/flat_truncated_spef.sed)
	@$(call flat_expect,truncated_spef,FLAT_PARASITICS="/ $(FLAT_SELFTEST)/input/truncated.spef",^FLAT miss func SS: parasitics of tlt_bank)
# an SRAM whose module no library defines
	sed -f tests/cases/flat_missing_module.sed $(FLAT_BANK_NETLIST) > $(FLAT_SELFTEST)/input/missing_module.v
	@$(call flat_changed,$(FLAT_BANK_NETLIST),$(FLAT_SELFTEST)/input/missing_module.v,tests/cases/flat_missing_module.sed)
	@$(call flat_expect,missing_module,FLAT_NETLISTS=$(FLAT_SELFTEST)/input/missing_module.v,^FLAT error func SS: tlt_bank does not link)
# a parasitics file that does not exist
	@$(call flat_expect,missing_file,FLAT_PARASITICS="/ $(FLAT_SELFTEST)/input/absent.spef",^FLAT error func SS: missing file)
# a clock that misses a tightened insertion limit
	@$(call flat_expect,insertion,FLAT_INSERTION_LIMIT=0.050,^FLAT miss func SS: insertion )
# port names that match no port, so that no reference window can be given
	@$(call flat_expect,ports,FLAT_PORTS=absent_*,^FLAT error func SS: no input among absent_)
# a port window that the bank's render port cannot give
	@$(call flat_expect,window,FLAT_WINDOWS=rnd:gpu_clk:rnd_* FLAT_WINDOW_JUDGED=rnd FLAT_WINDOW_LIMIT=0.500,^FLAT miss func SS: window rnd early )
	@echo "flat timing self-test: every bad input failed"
