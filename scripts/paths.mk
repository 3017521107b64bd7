# WORST PATHS
# The worst setup path at SS and the worst hold path at FF in every mode, from the sign-off runs of
# each level and from flat timing, for the run records. A speed grade takes its own levels' runs,
# flat timing and modes.
BUILD ?= build
PATHS ?= $(BUILD)/paths$(GRADE_SUFFIX)
PATHS_RUNS ?= $(BUILD)
PATHS_CONFIGS ?= $(BANK_LEVEL) $(if $(GRADE),$(TOP_LEVEL),tlt_top_eco1)
PATHS_FLAT_LEVEL ?= tlt_top
PATHS_SIGNOFF ?= $(addprefix $(PATHS_RUNS)/signoff/,$(PATHS_CONFIGS))
PATHS_FLAT ?= $(PATHS_RUNS)/flat$(GRADE_SUFFIX)/$(PATHS_FLAT_LEVEL)
PATHS_MODES ?= $(sort $(foreach sdc,$(wildcard $(foreach level,$(LEVELS),constraints/$(level).*.sdc)),\
    $(word 2,$(subst ., ,$(notdir $(sdc))))))

# Flat timing writes port paths in the functional sessions of the top only
PATHS_PORT_MODES ?= $(if $(filter tlt_top,$(PATHS_FLAT_LEVEL)),func)

worst_paths = scripts/worst_paths.py --modes $(PATHS_MODES) --setup-corner SS --hold-corner FF

.PHONY: worst-paths worst-paths-selftest

worst-paths:
	$(worst_paths) $(addprefix --signoff ,$(PATHS_SIGNOFF)) $(addprefix --flat ,$(PATHS_FLAT)) \
	    $(if $(PATHS_PORT_MODES),--port-modes $(PATHS_PORT_MODES)) --out $(PATHS)

# SELF-TEST
# The reports of one sign-off run, each spoiled by one case, must fail for the reason that the case
# gives, and a case that changes nothing fails the self-test. The run itself, and a flat folder laid
# out from its reports, must pass.
PATHS_SAMPLE ?= $(firstword $(PATHS_SIGNOFF))
PATHS_SELFTEST := $(PATHS)/selftest
PATHS_SAMPLE_SETUP = $(PATHS_SAMPLE)/timing/func/SS/setup.rpt
PATHS_SAMPLE_HOLD = $(PATHS_SAMPLE)/timing/func/FF/hold.rpt

paths_expect = if scripts/worst_paths.py $(2) > $(PATHS_SELFTEST)/$(1).out 2> $(PATHS_SELFTEST)/$(1).err; then \
        echo "worst paths self-test: $(1) passed" >&2; exit 1; fi; \
    if ! grep -qF '$(3)' $(PATHS_SELFTEST)/$(1).err; then \
        echo "worst paths self-test: $(1) failed for another reason" >&2; cat $(PATHS_SELFTEST)/$(1).err >&2; exit 1; fi; \
    echo "worst paths self-test: $(1) failed as it should"; grep -F '$(3)' $(PATHS_SELFTEST)/$(1).err
paths_spoil = sed -f tests/cases/worst_paths_$(1).sed $(PATHS_SAMPLE_SETUP) > $(PATHS_SELFTEST)/$(1).rpt; \
    if cmp -s $(PATHS_SAMPLE_SETUP) $(PATHS_SELFTEST)/$(1).rpt; then \
        echo "worst paths self-test: worst_paths_$(1).sed changes nothing" >&2; exit 1; fi; \
    $(call paths_expect,$(1),--report setup $(PATHS_SELFTEST)/$(1).rpt,$(2))

paths_absent_mode = --signoff $(PATHS_SAMPLE) --modes $(PATHS_MODES) absent --out $(PATHS_SELFTEST)/missing_mode

worst-paths-selftest:
	rm -rf $(PATHS_SELFTEST)
	mkdir -p $(PATHS_SELFTEST)
# good: the sample run, and the same reports laid out as flat sessions with port paths
	@for mode in $(PATHS_MODES); do \
	    for corner in SS FF; do \
	        mkdir -p $(PATHS_SELFTEST)/flat/tlt_top/$${mode}_$$corner && \
	        cp $(PATHS_SAMPLE)/timing/$$mode/$$corner/setup.rpt $(PATHS_SAMPLE)/timing/$$mode/$$corner/hold.rpt \
	            $(PATHS_SELFTEST)/flat/tlt_top/$${mode}_$$corner/ || exit 1; \
	    done; \
	done
	cp $(PATHS_SAMPLE_SETUP) $(PATHS_SELFTEST)/flat/tlt_top/func_SS/port_setup.rpt
	cp $(PATHS_SAMPLE_HOLD) $(PATHS_SELFTEST)/flat/tlt_top/func_FF/port_hold.rpt
	$(worst_paths) --signoff $(PATHS_SAMPLE) --flat $(PATHS_SELFTEST)/flat/tlt_top --port-modes func \
	    --out $(PATHS_SELFTEST)/good > $(PATHS_SELFTEST)/good.out
	sed -n '/^=/,/^$$/p' $(PATHS_SELFTEST)/good/worst_paths.txt
# spoiled reports
	@$(call paths_spoil,truncated,the report ends inside the path of line 1)
	@$(call paths_spoil,no_startpoint,path without a Startpoint line)
	@$(call paths_spoil,no_endpoint,path without an Endpoint line)
	@$(call paths_spoil,no_slack,path without a slack line)
	@$(call paths_spoil,unparsed,unparsed line)
	@$(call paths_spoil,slack_mismatch,does not follow from required time)
	@$(call paths_spoil,wrong_mark,marked slack (VIOLATED))
	@$(call paths_spoil,summary_mismatch,no data required time line that repeats)
	@$(call paths_spoil,time_mismatch,is not the time before)
	@$(call paths_spoil,no_launch,no launch row for startpoint)
	@$(call paths_expect,no_path,--report setup tests/cases/worst_paths_no_path.rpt,the report holds no path)
# a report cut in the middle of a line, an empty one, a missing one and a hold report read for setup
	head -c 2000 $(PATHS_SAMPLE_SETUP) > $(PATHS_SELFTEST)/cut_line.rpt
	@$(call paths_expect,cut_line,--report setup $(PATHS_SELFTEST)/cut_line.rpt,the last line has no end)
	: > $(PATHS_SELFTEST)/empty.rpt
	@$(call paths_expect,empty,--report setup $(PATHS_SELFTEST)/empty.rpt,empty report)
	@$(call paths_expect,missing,--report setup $(PATHS_SELFTEST)/absent.rpt,cannot read)
	@$(call paths_expect,hold_as_setup,--report setup $(PATHS_SAMPLE_HOLD),Path Type min in a setup report)
# a mode that the sample run does not hold, which must also remove the summary of an earlier run
	mkdir -p $(PATHS_SELFTEST)/missing_mode
	cp $(PATHS_SELFTEST)/good/worst_paths.txt $(PATHS_SELFTEST)/missing_mode/
	@$(call paths_expect,missing_mode,$(paths_absent_mode),absent/SS/setup.rpt: cannot read)
	@if [ -e $(PATHS_SELFTEST)/missing_mode/worst_paths.txt ]; then \
	    echo "worst paths self-test: a failed run left the summary of an earlier one" >&2; exit 1; fi
	@echo "worst paths self-test: the sample passed and every bad input failed"
