# HANDOFF SETTINGS
# The release views of both levels come from the final layouts and sign-off's parasitics of them,
# into one folder. Other layouts or sign-off runs may be named instead. The top of release 1.1 is
# that after its first ECO, with the sign-off run of that configuration. A speed grade hands off its
# own levels, with their own runs, into a folder of its own; the views keep the modules' names.
HANDOFF ?= $(BUILD)/handoff$(GRADE_SUFFIX)
HANDOFF_TOP_DIR ?= $(if $(GRADE),$(TOP_DIR),$(ECO1_DIR))
HANDOFF_BANK_DIR ?= $(BANK_DIR)
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
# Levels by module, which name the constraints, settings and sign-off configurations. The
# configurations go by level, so that those named for release 1.1 reach no grade.
HANDOFF_LEVEL_tlt_bank := $(BANK_LEVEL)
HANDOFF_LEVEL_tlt_top := $(TOP_LEVEL)
HANDOFF_CONFIG_$(BANK_LEVEL) ?= $(BANK_LEVEL)
HANDOFF_CONFIG_$(TOP_LEVEL) ?= $(if $(GRADE),$(TOP_LEVEL),tlt_top_eco1)
HANDOFF_THREADS ?= 1
HANDOFF_OPENROAD ?= openroad -no_init -no_splash -threads 1 -exit
HANDOFF_STA ?= sta -no_init -no_splash -threads 1 -exit
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CHECKS := $(HANDOFF_WORK)/check
HANDOFF_LEVELS := tlt_bank tlt_top
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF

.PHONY: handoff handoff-views handoff-check handoff-selftest

# INPUTS
# The bank's abstract and timing views are the ones the top was laid out and signed off with.
handoff_layout_tlt_bank = $(HANDOFF_BANK_DIR)
handoff_layout_tlt_top = $(HANDOFF_TOP_DIR)
handoff_lefs_tlt_bank = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
handoff_lefs_tlt_top = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(HANDOFF)/tlt_bank/tlt_bank.lef
handoff_block_lib_tlt_bank =
handoff_block_lib_tlt_top = $(HANDOFF)/tlt_bank/tlt_bank_$(1).lib
handoff_config = $(HANDOFF_CONFIG_$(HANDOFF_LEVEL_$(1)))
handoff_parasitics = $(HANDOFF_SIGNOFF)/$(call handoff_config,$(1))/parasitics/$(2).spef
handoff_record = $(HANDOFF_SIGNOFF)/$(call handoff_config,$(1))/timing/$(2)/$(3)/effective.sdc
handoff_constraints = constraints/$(HANDOFF_LEVEL_$(1))$(if $(2),.$(2)).sdc
handoff_settings = $(sort flow/$(1)_settings.tcl flow/$(HANDOFF_LEVEL_$(1))_settings.tcl)
handoff_stamp_file = $(STAMPS)/handoff_$(HANDOFF_LEVEL_$(1)).sum
# The timer reads the kit's sequential libraries from the copies without the clock gate condition,
# as sign-off and the flat timing read them (scripts/flat.mk).
handoff_timer_libs = $(call flat_libs,$(2)) $(call handoff_block_lib_$(1),$(2))

handoff_inputs_tlt_bank = $(HANDOFF_BANK_DIR)/final.def $(HANDOFF_BANK_DIR)/final.gds \
    $(HANDOFF_BANK_DIR)/views/tlt_bank.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BANK_DIR)/views/tlt_bank_$(corner).lib)
handoff_inputs_tlt_top = $(HANDOFF_TOP_DIR)/final.def $(HANDOFF_TOP_DIR)/final.gds $(HANDOFF_TOP_DIR)/final.spef

# OUTPUTS
handoff_sdcs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(mode)_$(corner).sdc))
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.lef .gds .v .spef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib)) \
    $(call handoff_sdcs,$(1))
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))

handoff-views: $(HANDOFF_FILES)

# CONTENT STAMPS
# Each level's views are rewritten when its layout, sign-off's parasitics of it, its constraints or
# its settings change, and each view when its own script does; a missing input stops the stamp.
define handoff_stamp
$(call handoff_stamp_file,$(1)): FORCE $(STAMPS)/platform.sum
	$$(call update_stamp,{ echo $$(handoff_inputs_$(1)); \
	    sha256sum $$(handoff_inputs_$(1)) $$(foreach corner,$(HANDOFF_CORNERS),$$(call handoff_parasitics,$(1),$$(corner))) \
	    $(call handoff_constraints,$(1)) $(foreach mode,$(HANDOFF_MODES),$(call handoff_constraints,$(1),$(mode))) \
	    flow/load.tcl $(call handoff_settings,$(1)) flow/outline_settings.tcl $(STAMPS)/platform.sum; })
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_stamp,$(level))))

# STAGE RUNNER
# $(call handoff_stage,SCRIPT,LEVEL[,CORNER[,EXTRA]]) runs flow/handoff_SCRIPT.tcl in the router on
# the level's final DEF, with EXTRA as more environment.
$(HANDOFF)/%: LAYOUT_THREADS = $(HANDOFF_THREADS)
handoff_stage = @echo "handoff: $(2) $(1)$(if $(3), $(3))" && mkdir -p $(HANDOFF_WORK)/logs $(HANDOFF_WORK)/$(2) && \
	DESIGN_NAME=$(2)$(if $(filter-out $(2),$(HANDOFF_LEVEL_$(2))), LEVEL_NAME=$(HANDOFF_LEVEL_$(2))) \
	RESULTS_DIR=$(HANDOFF_WORK)/$(2) LAYOUT_THREADS=$(HANDOFF_THREADS) \
	HANDOFF_LEFS="$(handoff_lefs_$(2))" HANDOFF_DEF=$(handoff_layout_$(2))/final.def \
	HANDOFF_OUT=$(HANDOFF)/$(2) HANDOFF_WORK=$(HANDOFF_WORK)/$(2) $(4) \
	$(PNR) $(PNR_LOG) $(HANDOFF_WORK)/logs/$(2)_$(1)$(3).log flow/handoff_$(1).tcl > /dev/null \
	|| { tail -20 $(HANDOFF_WORK)/logs/$(2)_$(1)$(3).log >&2; exit 1; }

# BOTH LEVELS
# The GDS is the layout's own; the top's already holds the banks' GDS. Sign-off extracts one
# parasitic corner, so its three files are one, and the handoff carries it once.
define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $(call handoff_stamp_file,$(1))
	@mkdir -p $$(@D)
	cp $(handoff_layout_$(1))/final.gds $$@

$(HANDOFF)/$(1)/$(1).spef: $(call handoff_stamp_file,$(1))
	@mkdir -p $$(@D)
	@for corner in $(filter-out SS,$(HANDOFF_CORNERS)); do \
	    cmp -s $(call handoff_parasitics,$(1),SS) $(call handoff_parasitics,$(1),$$$$corner) \
	    || { echo "handoff: sign-off's $$$$corner parasitics of $(1) differ from SS, and the handoff carries one file" >&2; exit 1; }; \
	done
	cp $(call handoff_parasitics,$(1),SS) $$@

$(HANDOFF)/$(1)/$(1).v: $(call handoff_stamp_file,$(1)) flow/handoff_netlist.tcl $(filter $(HANDOFF)/%,$(handoff_lefs_$(1))) \
		| $(PLATFORM_DIR)
	$$(call handoff_stage,netlist,$(1),,HANDOFF_NETLIST=$$@)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# CONSTRAINTS
# One file for each mode and corner, since sign-off picks the clock-arrival reference at each
# corner on its own.
define handoff_sdc_rule
$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc: $(call handoff_stamp_file,$(1)) flow/handoff_sdc.tcl $(call handoff_timer_libs,$(1),$(3)) \
		$(filter $(HANDOFF)/%,$(handoff_lefs_$(1))) | $(PLATFORM_DIR)
	@echo "handoff: $(1) constraints $(2) $(3)"
	@mkdir -p $$(@D) $(HANDOFF_WORK)/logs
	@DESIGN_NAME=$(1) HANDOFF_LIBS="$(call handoff_timer_libs,$(1),$(3))" HANDOFF_LEFS="$(handoff_lefs_$(1))" \
	    HANDOFF_DEF=$(handoff_layout_$(1))/final.def HANDOFF_SPEF=$(call handoff_parasitics,$(1),$(3)) \
	    SDC_FILE=$(call handoff_constraints,$(1),$(2)) HANDOFF_MODE=$(2) CORNER=$(3) HANDOFF_SDC=$$@ \
	    $(HANDOFF_OPENROAD) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/logs/$(1)_sdc_$(2)_$(3).log 2>&1 \
	    || { grep -v STA-1212 $(HANDOFF_WORK)/logs/$(1)_sdc_$(2)_$(3).log | tail -5 >&2; rm -f $$@; exit 1; }
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

# BANK
$(HANDOFF)/tlt_bank/tlt_bank.lef: $(call handoff_stamp_file,tlt_bank)
	@mkdir -p $(@D)
	cp $(HANDOFF_BANK_DIR)/views/tlt_bank.lef $@

$(HANDOFF)/tlt_bank/tlt_bank_%.lib: $(call handoff_stamp_file,tlt_bank)
	@mkdir -p $(@D)
	cp $(HANDOFF_BANK_DIR)/views/tlt_bank_$*.lib $@

# TOP
# Each corner's timing view in a session of its own, from the top's own extraction as the bank's
# views are; the slow session also writes the closed abstract.
handoff_top_views = $(call handoff_stage,top_views,tlt_top,$(1),CORNER=$(1) SDC_FILE=$(call handoff_constraints,tlt_top,func) \
	LIB_FILES="$(LIB_$(1)) $(HANDOFF)/tlt_bank/tlt_bank_$(1).lib" ADDITIONAL_LIBS= \
	HANDOFF_SPEF=$(HANDOFF_TOP_DIR)/final.spef)
HANDOFF_TOP_VIEWS_COMMON := $(call handoff_stamp_file,tlt_top) flow/handoff_top_views.tcl flow/load.tcl \
	$(call handoff_constraints,tlt_top) $(call handoff_constraints,tlt_top,func) $(HANDOFF)/tlt_bank/tlt_bank.lef

$(HANDOFF)/tlt_top/tlt_top_SS.lib $(HANDOFF_WORK)/tlt_top/tlt_top_closed.lef &: $(HANDOFF_TOP_VIEWS_COMMON) \
		$(HANDOFF)/tlt_bank/tlt_bank_SS.lib | $(PLATFORM_DIR)
	$(call handoff_top_views,SS)

$(HANDOFF)/tlt_top/tlt_top_TT.lib: $(HANDOFF_TOP_VIEWS_COMMON) $(HANDOFF)/tlt_bank/tlt_bank_TT.lib | $(PLATFORM_DIR)
	$(call handoff_top_views,TT)

$(HANDOFF)/tlt_top/tlt_top_FF.lib: $(HANDOFF_TOP_VIEWS_COMMON) $(HANDOFF)/tlt_bank/tlt_bank_FF.lib | $(PLATFORM_DIR)
	$(call handoff_top_views,FF)

# The closed abstract is opened around the signal pins and over M8 and M9, once the GDS shows
# nothing else there.
$(HANDOFF)/tlt_top/tlt_top.lef: $(HANDOFF_WORK)/tlt_top/tlt_top_closed.lef flow/handoff_open_pins.py
	@echo "handoff: tlt_top abstract opened around its pins"
	@klayout -zz -r flow/handoff_open_pins.py -rd lef=$< -rd gds=$(HANDOFF_TOP_DIR)/final.gds -rd lyt=$(KLAYOUT_TECH) \
	    -rd tech=$(TECH_LEF) -rd supply="M8 M9" -rd out=$@ -rd report=$(HANDOFF_WORK)/tlt_top/open_pins.rpt \
	    > $(HANDOFF_WORK)/logs/tlt_top_open_pins.log 2>&1 \
	|| { tail -25 $(HANDOFF_WORK)/logs/tlt_top_open_pins.log >&2; rm -f $@; exit 1; }

# READ-BACK SETTINGS
# What each level's abstract must show: signal pins by edge and layer, the clock pin's place, supply
# pins by layer, layers closed over the block and layers left free. The top's cfg_wdata[4] to [31]
# are read by no register, and both levels' timing views hold scan_en at 0, so those pins have no arcs.
HANDOFF_EDGES_tlt_top := west {M4 M6} north M7 south M7
HANDOFF_CLOCK_tlt_top := gpu_clk southwest $(shell sed -n 's/^set CLOCK_PIN_CORNER \([0-9.]*\).*/\1/p' flow/tlt_top_settings.tcl)
HANDOFF_SUPPLY_tlt_top := VDD {M8 M9} VSS {M8 M9}
HANDOFF_CLOSED_tlt_top := M1 M2 M3 M4 M5 M6 M7
HANDOFF_OPEN_tlt_top := M8 M9
HANDOFF_CLOCKS_tlt_top := gpu_clk cfg_clk
HANDOFF_UNTIMED_tlt_top := scan_en $(foreach bit,$(shell seq 4 31),cfg_wdata[$(bit)])
HANDOFF_EDGES_tlt_bank := north {M3 M5}
HANDOFF_CLOCK_tlt_bank := gpu_clk north_middle $(shell sed -n 's/^set CLOCK_PIN_WINDOW \([0-9.]*\).*/\1/p' flow/tlt_bank_settings.tcl)
HANDOFF_SUPPLY_tlt_bank := VDD M6 VSS M6
HANDOFF_CLOSED_tlt_bank := M1 M2 M3 M4 M5 M6
HANDOFF_OPEN_tlt_bank := M7 M8 M9
HANDOFF_CLOCKS_tlt_bank := gpu_clk
HANDOFF_UNTIMED_tlt_bank := scan_en
# The dummy die's rows, and a step that they and every routing layer's tracks share, for the
# block's place in it
HANDOFF_SITE := $(shell sed -n 's/^set PLACE_SITE \([a-z0-9_]*\).*/\1/p' flow/tlt_top_settings.tcl)
HANDOFF_GRID_STEP := 8.64
HANDOFF_GDS_EMPTY := $(MACRO)

# READ-BACK SESSIONS
# $(1) level, $(2) handoff folder, $(3) output folder; the constraints also take $(4) mode, $(5) corner.
handoff_abstract_check = mkdir -p $(3) && CHECK_LEVEL=$(1) CHECK_PART=abstract CHECK_LEF=$(2)/$(1)/$(1).lef \
	CHECK_LIBS="$(foreach corner,$(HANDOFF_CORNERS),$(corner) $(2)/$(1)/$(1)_$(corner).lib)" \
	CHECK_TECH_LEF=$(TECH_LEF) CHECK_CELL_LEF=$(firstword $(CELL_LEFS)) CHECK_SITE=$(HANDOFF_SITE) \
	CHECK_TRACKS=$(MAKE_TRACKS) CHECK_GRID_STEP=$(HANDOFF_GRID_STEP) CHECK_WORK=$(3) \
	CHECK_EDGES="$(HANDOFF_EDGES_$(1))" CHECK_CLOCK="$(HANDOFF_CLOCK_$(1))" CHECK_SUPPLY="$(HANDOFF_SUPPLY_$(1))" \
	CHECK_CLOSED_LAYERS="$(HANDOFF_CLOSED_$(1))" CHECK_OPEN_LAYERS="$(HANDOFF_OPEN_$(1))" \
	CHECK_CLOCKS="$(HANDOFF_CLOCKS_$(1))" CHECK_UNTIMED="$(HANDOFF_UNTIMED_$(1))" \
	scripts/handoff_session.sh $(3)/abstract.log $(HANDOFF_OPENROAD) scripts/handoff_check.tcl
handoff_constraints_check = mkdir -p $(3) && CHECK_LEVEL=$(1) CHECK_PART=constraints \
	CHECK_LIBS="$(call flat_libs,$(5)) $(if $(filter tlt_top,$(1)),$(2)/tlt_bank/tlt_bank_$(5).lib)" \
	CHECK_NETLIST=$(2)/$(1)/$(1).v CHECK_SPEF=$(2)/$(1)/$(1).spef CHECK_SDC=$(2)/$(1)/$(1)_$(4)_$(5).sdc \
	CHECK_RECORD=$(call handoff_record,$(1),$(4),$(5)) CHECK_CLOCKS="$(HANDOFF_CLOCKS_$(1))" \
	scripts/handoff_session.sh $(3)/constraints_$(4)_$(5).log $(HANDOFF_STA) scripts/handoff_check.tcl
handoff_gds_check = mkdir -p $(3) && scripts/handoff_session.sh $(3)/gds.log klayout -zz -r scripts/handoff_gds.py \
	-rd level=$(1) -rd gds=$(2)/$(1)/$(1).gds -rd lef=$(2)/$(1)/$(1).lef -rd empty="$(HANDOFF_GDS_EMPTY)" \
	$(if $(filter tlt_top,$(1)),-rd block=tlt_bank -rd block_gds=$(2)/tlt_bank/tlt_bank.gds -rd block_count=8)

# Each session keeps its exit status, so that one miss does not hide the others.
HANDOFF_SESSIONS := $(foreach level,$(HANDOFF_LEVELS),$(level)/abstract $(level)/gds \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(level)/constraints_$(mode)_$(corner))))
handoff_session_check = $(if $(filter abstract,$(2)),$(call handoff_abstract_check,$(1),$(HANDOFF),$(3)),\
    $(if $(filter gds,$(2)),$(call handoff_gds_check,$(1),$(HANDOFF),$(3)),\
    $(call handoff_constraints_check,$(1),$(HANDOFF),$(3),$(word 2,$(subst _, ,$(2))),$(word 3,$(subst _, ,$(2))))))

define handoff_check_rule
$(HANDOFF_CHECKS)/$(1).status: $(HANDOFF_FILES) scripts/handoff_check.tcl scripts/handoff_gds.py scripts/handoff_session.sh
	@echo "handoff check: $(1)"
	-@$$(call handoff_session_check,$(firstword $(subst /, ,$(1))),$(lastword $(subst /, ,$(1))),$(HANDOFF_CHECKS)/$(firstword $(subst /, ,$(1)))) \
	    > $$@.out; echo $$$$? > $$@
endef
$(foreach session,$(HANDOFF_SESSIONS),$(eval $(call handoff_check_rule,$(session))))

# RESULT
$(HANDOFF)/readback.txt: $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_CHECKS)/$(session).status)
	@{ echo "Read-back of the handoff views, one session each:"; \
	   for session in $(HANDOFF_SESSIONS); do \
	       level=$${session%/*}; \
	       grep -h '^PASS\|^FAIL' $(HANDOFF_CHECKS)/$$level/$${session#*/}.log 2>/dev/null | sed "s|^|$$session |"; \
	       cat $(HANDOFF_CHECKS)/$$session.status.out; \
	   done; } > $@.new
	@failed=""; for session in $(HANDOFF_SESSIONS); do \
	    grep -qx 0 $(HANDOFF_CHECKS)/$$session.status || failed="$$failed $$session"; done; \
	if [ -n "$$failed" ]; then echo "handoff check: FAIL:$$failed" >> $@.new; mv $@.new $@.failed; \
	    grep '^handoff check\|FAIL' $@.failed; \
	    for session in $$failed; do rm -f $(HANDOFF_CHECKS)/$$session.status; done; exit 1; fi; \
	echo "handoff check: PASS, $(words $(HANDOFF_SESSIONS)) sessions" >> $@.new; mv $@.new $@; rm -f $@.failed
	@tail -1 $@

handoff-check: $(HANDOFF)/readback.txt

# MANIFEST
# Every file of the handoff with its size in bytes and its SHA-256, for the release record.
$(HANDOFF)/MANIFEST.txt: $(HANDOFF)/readback.txt
	@{ echo "# Conch-TLT$(if $(GRADE), $(GRADE) MHz grade) handoff of commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- . || echo ', with local changes'),"; \
	   echo "# from $(HANDOFF_TOP_DIR), $(HANDOFF_BANK_DIR) and $(HANDOFF_SIGNOFF); $$(tail -1 $<)"; \
	   echo "# Each level's parasitics are sign-off's, which are the same at every corner; its constraints"; \
	   echo "# come one file for each mode and corner, and its timing views one for each corner."; \
	   echo "# bytes, SHA-256, file"; \
	   cd $(HANDOFF) && find tlt_bank tlt_top readback.txt -type f | LC_ALL=C sort | while read -r file; do \
	       printf '%12d  %s  %s\n' $$(stat -c %s $$file) $$(sha256sum $$file | cut -c1-64) $$file; done; } > $@.new
	@mv $@.new $@
	@echo "handoff: $@, $$(grep -vc '^#' $@) files"

# SPEED GRADES
# Release 1.1 is handed off with every speed grade, each by a make of its own once the release's
# views are read back, into a folder beside the release's. Layout folders named on the command line
# reach those makes too.
HANDOFF_GRADES := 1250
HANDOFF_GRADE_TARGETS := $(addprefix handoff-grade-,$(HANDOFF_GRADES))
.PHONY: $(HANDOFF_GRADE_TARGETS)
$(HANDOFF_GRADE_TARGETS): handoff-grade-%: $(HANDOFF)/MANIFEST.txt
	$(MAKE) GRADE=$* HANDOFF=$(HANDOFF)_$* handoff

handoff: $(HANDOFF)/MANIFEST.txt $(if $(GRADE),,$(HANDOFF_GRADE_TARGETS))

# SELF-TEST
# The read-back on damaged copies of a handoff that passed, each of which it must fail for the reason
# that the damage gives. Each copy links to the good files but the damaged one, which the damage
# command writes from the good one on its input; a damage that changes nothing fails the self-test.
HANDOFF_SELFTEST := $(HANDOFF_WORK)/selftest
handoff_damage = rm -rf $(HANDOFF_SELFTEST)/$(1) && mkdir -p $(HANDOFF_SELFTEST)/$(1) && \
	cp -rs $(abspath $(HANDOFF))/tlt_bank $(abspath $(HANDOFF))/tlt_top $(HANDOFF_SELFTEST)/$(1)/ && \
	rm $(HANDOFF_SELFTEST)/$(1)/$(2) && $(3) < $(HANDOFF)/$(2) > $(HANDOFF_SELFTEST)/$(1)/$(2) && \
	if cmp -s $(HANDOFF)/$(2) $(HANDOFF_SELFTEST)/$(1)/$(2); then \
	    echo "handoff self-test: the damage of $(1) changes nothing" >&2; exit 1; fi
handoff_expect = if $(2) > $(HANDOFF_SELFTEST)/$(1).out; then \
	    echo "handoff self-test: $(1) passed its damaged view" >&2; exit 1; fi; \
	if ! grep -qF -e "$(3)" $(HANDOFF_SELFTEST)/$(1)/check/*.log; then \
	    echo "handoff self-test: $(1) failed for another reason" >&2; cat $(HANDOFF_SELFTEST)/$(1).out >&2; exit 1; fi; \
	echo "handoff self-test: $(1) failed as it should:"; grep -hF -e "$(3)" $(HANDOFF_SELFTEST)/$(1)/check/*.log | head -2

handoff-selftest: $(HANDOFF)/readback.txt
	rm -rf $(HANDOFF_SELFTEST)
# the top's abstract with one pin taken out
	@$(call handoff_damage,missing_pin,tlt_top/tlt_top.lef,sed -f tests/cases/handoff_missing_pin.sed)
	@$(call handoff_expect,missing_pin,$(call handoff_abstract_check,tlt_top,$(HANDOFF_SELFTEST)/missing_pin,$(HANDOFF_SELFTEST)/missing_pin/check),only in tlt_top_SS (cmp_rdata[5]))
# the top's abstract as written, still closed over its pins and over M8 and M9
	@$(call handoff_damage,closed_abstract,tlt_top/tlt_top.lef,cat $(HANDOFF_WORK)/tlt_top/tlt_top_closed.lef)
	@$(call handoff_expect,closed_abstract,$(call handoff_abstract_check,tlt_top,$(HANDOFF_SELFTEST)/closed_abstract,$(HANDOFF_SELFTEST)/closed_abstract/check),signal pins under an obstruction)
# the bank's typical timing view cut off after 2 MB
	@$(call handoff_damage,truncated_liberty,tlt_bank/tlt_bank_TT.lib,head -c 2000000)
	@$(call handoff_expect,truncated_liberty,$(call handoff_abstract_check,tlt_bank,$(HANDOFF_SELFTEST)/truncated_liberty,$(HANDOFF_SELFTEST)/truncated_liberty/check),tlt_bank_TT.lib line)
# the bank's slow timing view in place of its fast one, as one session of both corners would give
	@$(call handoff_damage,slow_as_fast,tlt_bank/tlt_bank_FF.lib,sed -f tests/cases/handoff_slow_as_fast.sed $(HANDOFF)/tlt_bank/tlt_bank_SS.lib)
	@$(call handoff_expect,slow_as_fast,$(call handoff_abstract_check,tlt_bank,$(HANDOFF_SELFTEST)/slow_as_fast,$(HANDOFF_SELFTEST)/slow_as_fast/check),corners are out of order)
# the bank's constraints with a delay on a port that the bank lacks
	@$(call handoff_damage,missing_port,tlt_bank/tlt_bank_func_SS.sdc,sed -f tests/cases/handoff_missing_port.sed)
	@$(call handoff_expect,missing_port,$(call handoff_constraints_check,tlt_bank,$(HANDOFF_SELFTEST)/missing_port,$(HANDOFF_SELFTEST)/missing_port/check,func,SS),port 'rnd_missing' not found)
# the bank's constraints sourcing sign-off's helper again
	@$(call handoff_damage,sourced_file,tlt_bank/tlt_bank_func_SS.sdc,sed -f tests/cases/handoff_sourced_file.sed)
	@$(call handoff_expect,sourced_file,$(call handoff_constraints_check,tlt_bank,$(HANDOFF_SELFTEST)/sourced_file,$(HANDOFF_SELFTEST)/sourced_file/check,func,SS),FAIL stand-alone)
# the bank's constraints stating another arrival at the reference pin
	@$(call handoff_damage,wrong_arrival,tlt_bank/tlt_bank_func_SS.sdc,sed -f tests/cases/handoff_wrong_arrival.sed)
	@$(call handoff_expect,wrong_arrival,$(call handoff_constraints_check,tlt_bank,$(HANDOFF_SELFTEST)/wrong_arrival,$(HANDOFF_SELFTEST)/wrong_arrival/check,func,SS),FAIL arrival)
# the bank's GDS cut off after its first megabyte
	@$(call handoff_damage,truncated_gds,tlt_bank/tlt_bank.gds,head -c 1000000)
	@$(call handoff_expect,truncated_gds,$(call handoff_gds_check,tlt_bank,$(HANDOFF_SELFTEST)/truncated_gds,$(HANDOFF_SELFTEST)/truncated_gds/check),does not read)
	@echo "handoff self-test: every damaged view failed its read-back"
