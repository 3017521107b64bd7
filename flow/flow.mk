# LAYOUT SETTINGS
# Views come from the platform copy and the lists of tools/tools.mk (TECH_LEF, CELL_LEFS, MACRO_LEFS,
# LIB_SS, LIB_TT, LIB_FF and the bank's BANK_* views).
LAYOUT_THREADS ?= 6
MAKE_TRACKS ?= $(PLATFORM_DIR)/openRoad/make_tracks.tcl
SET_RC_TCL ?= $(PLATFORM_DIR)/setRC.tcl
# A grade's levels (tools/tools.mk) take their own folders, settings and constraints.
BANK_DIR := $(BUILD)/$(BANK_LEVEL)
TOP_DIR := $(BUILD)/$(TOP_LEVEL)

BANK_DESIGN := tlt_bank
BANK_NETLIST := $(BANK_DIR)/synth.v
BANK_LEFS = $(MACRO_LEFS)
BANK_LIBS :=
TOP_DESIGN := tlt_top
TOP_NETLIST := $(TOP_DIR)/synth.v
# The top takes the bank's views from the folder of BANK_LEF; another folder with the same four
# files may be named instead.
TOP_BANK_VIEWS ?= $(patsubst %/,%,$(dir $(BANK_LEF)))
TOP_BANK_LEF = $(TOP_BANK_VIEWS)/tlt_bank.lef
TOP_BANK_LIB_SS = $(TOP_BANK_VIEWS)/tlt_bank_SS.lib
TOP_BANK_LIB_TT = $(TOP_BANK_VIEWS)/tlt_bank_TT.lib
TOP_BANK_LIB_FF = $(TOP_BANK_VIEWS)/tlt_bank_FF.lib
# The bank's abstract is open over its pin strip (flow/open_pin_strip.py), so the top reads it as written.
TOP_ABSTRACT = $(TOP_BANK_LEF)
TOP_LEFS = $(TOP_ABSTRACT)
TOP_LIBS = $(TOP_BANK_LIB_SS)
TOP_TOOL_PROCS ?= tools/pnr_top.tcl

# STAGE RUNNER
# $(call layout_stage,SCRIPT,LEVEL[,CORNER]), LEVEL being BANK or TOP; the log takes the script's
# name, and the corner (SS unless given) chooses the Liberty files. LEVEL_NAME chooses the settings
# and constraints, DESIGN_NAME the module.
layout_stage = @echo "layout: $($(2)_LEVEL) $(1)$(if $(3), $(3))" && mkdir -p $($(2)_DIR)/logs && \
	DESIGN_NAME=$($(2)_DESIGN) LEVEL_NAME=$($(2)_LEVEL) RESULTS_DIR=$($(2)_DIR) NETLIST=$($(2)_NETLIST) \
	SDC_FILE=constraints/$($(2)_LEVEL).func.sdc \
	TECH_LEF="$(TECH_LEF)" SC_LEF="$(CELL_LEFS)" ADDITIONAL_LEFS="$($(2)_LEFS)" \
	LIB_FILES="$(LIB_$(or $(3),SS))" ADDITIONAL_LIBS="$(if $(3),,$($(2)_LIBS))" CORNER=$(or $(3),SS) \
	MAKE_TRACKS=$(MAKE_TRACKS) SET_RC_TCL=$(SET_RC_TCL) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	$(PNR) $(PNR_LOG) $($(2)_DIR)/logs/$(1)$(3).log flow/$(1).tcl > /dev/null \
	|| { tail -20 $($(2)_DIR)/logs/$(1)$(3).log >&2; exit 1; }

# A grade's settings file reads the 1.1 GHz file of its module first.
BANK_SETTINGS := $(sort flow/tlt_bank_settings.tcl flow/$(BANK_LEVEL)_settings.tcl)
TOP_SETTINGS := $(sort flow/tlt_top_settings.tcl flow/$(TOP_LEVEL)_settings.tcl)
BANK_COMMON := flow/load.tcl $(BANK_SETTINGS) flow/outline_settings.tcl constraints/$(BANK_LEVEL).sdc \
	constraints/$(BANK_LEVEL).func.sdc
TOP_COMMON := flow/load.tcl $(TOP_SETTINGS) flow/outline_settings.tcl constraints/$(TOP_LEVEL).sdc \
	constraints/$(TOP_LEVEL).func.sdc

.PHONY: place layout-bank layout-top layout-pictures \
	check-floorplan check-floorplan-bank check-floorplan-top check-floorplan-faults \
	bank-floorplan bank-power bank-scan bank-place \
	top-floorplan top-power top-scan top-place

place: layout-bank layout-top
layout-bank: bank-place
layout-top: top-place

# BANK
bank-floorplan: $(BANK_DIR)/1_floorplan.odb
bank-power: $(BANK_DIR)/2_power.odb
bank-scan: $(BANK_DIR)/3_scan.odb
bank-place: $(BANK_DIR)/4_place.odb

$(BANK_DIR)/1_floorplan.odb: $(BANK_NETLIST) flow/bank_floorplan.tcl flow/pins.tcl flow/scan_cells.tcl $(BANK_COMMON)
	$(call layout_stage,bank_floorplan,BANK)

$(BANK_DIR)/2_power.odb: $(BANK_DIR)/1_floorplan.odb flow/bank_power.tcl flow/supply_pins.tcl flow/pins.tcl $(BANK_COMMON)
	$(call layout_stage,bank_power,BANK)

$(BANK_DIR)/3_scan.odb: $(BANK_DIR)/2_power.odb flow/scan_swap.tcl flow/scan_cells.tcl $(BANK_COMMON)
	$(call layout_stage,scan_swap,BANK)

$(BANK_DIR)/4_place.odb $(BANK_DIR)/4_place.def &: $(BANK_DIR)/3_scan.odb flow/place.tcl flow/scan_stitch.tcl $(BANK_COMMON)
	$(call layout_stage,place,BANK)

# The bank's views (BANK_LEF, BANK_LIB_SS, _TT and _FF) come from the routed bank, by the back end's
# rules of flow/backend.mk.

# TOP
# The top's synthesis reads the bank's slow view when it exists, so the bank's views come first.
$(TOP_NETLIST): | $(BANK_LIB_SS)

top-floorplan: $(TOP_DIR)/1_floorplan.odb
top-power: $(TOP_DIR)/2_power.odb
top-scan: $(TOP_DIR)/3_scan.odb
top-place: $(TOP_DIR)/4_place.odb

$(TOP_DIR)/1_floorplan.odb: export TOP_TOOL_PROCS := $(TOP_TOOL_PROCS)
$(TOP_DIR)/1_floorplan.odb: $(TOP_NETLIST) $(TOP_ABSTRACT) $(TOP_BANK_LIB_SS) flow/top_floorplan.tcl $(TOP_TOOL_PROCS) \
		$(TOP_COMMON)
	$(call layout_stage,top_floorplan,TOP)

$(TOP_DIR)/2_power.odb: $(TOP_DIR)/1_floorplan.odb flow/top_power.tcl flow/supply_pins.tcl $(TOP_COMMON)
	$(call layout_stage,top_power,TOP)

$(TOP_DIR)/3_scan.odb: $(TOP_DIR)/2_power.odb flow/scan_swap.tcl flow/scan_cells.tcl $(TOP_COMMON)
	$(call layout_stage,scan_swap,TOP)

$(TOP_DIR)/4_place.odb $(TOP_DIR)/4_place.def &: $(TOP_DIR)/3_scan.odb flow/place.tcl flow/scan_stitch.tcl $(TOP_COMMON)
	$(call layout_stage,place,TOP)

# PICTURES
# OpenROAD draws them from the DEF, since the router's database is not its own: the placed cells
# without the grid, and the grid.
# The top is drawn wider, since OpenROAD leaves out cells that come out under a few pixels.
BANK_PICTURE_WIDTH ?= 1600
TOP_PICTURE_WIDTH ?= 3200
layout-pictures: $(foreach level,BANK TOP,$(foreach view,placed grid,$($(level)_DIR)/$($(level)_DESIGN)_$(view).png))

picture = @TECH_LEF="$(TECH_LEF)" SC_LEF="$(CELL_LEFS)" ADDITIONAL_LEFS="$($(1)_LEFS)" PICTURE_SUPPLY=$(2) \
	scripts/picture.sh $< $@ $($(1)_PICTURE_WIDTH)

$(BANK_DIR)/tlt_bank_placed.png: $(BANK_DIR)/4_place.def scripts/picture.sh scripts/picture.tcl
	$(call picture,BANK,0)

$(BANK_DIR)/tlt_bank_grid.png: $(BANK_DIR)/4_place.def scripts/picture.sh scripts/picture.tcl
	$(call picture,BANK,1)

$(TOP_DIR)/tlt_top_placed.png: $(TOP_DIR)/4_place.def scripts/picture.sh scripts/picture.tcl
	$(call picture,TOP,0)

$(TOP_DIR)/tlt_top_grid.png: $(TOP_DIR)/4_place.def scripts/picture.sh scripts/picture.tcl
	$(call picture,TOP,1)

# FLOORPLAN CHECK
check_floorplan = TECH_LEF="$(TECH_LEF)" SC_LEF="$(CELL_LEFS)" ADDITIONAL_LEFS="$($(1)_LEFS)" \
	scripts/check_floorplan $($(1)_LEVEL) $(2)

check-floorplan: check-floorplan-bank check-floorplan-top

# A grade's bank is judged on its routed layout, where its utilization target holds.
CHECK_FLOORPLAN_BANK_DEF := $(BANK_DIR)/$(if $(GRADE),final,4_place).def
check-floorplan-bank: $(CHECK_FLOORPLAN_BANK_DEF)
	@$(call check_floorplan,BANK,$<)

check-floorplan-top: $(TOP_DIR)/4_place.def
	@$(call check_floorplan,TOP,$<)

# The check must fail on a faulty copy of the placed bank, with a miss for each fault.
FAULTS_DIR := $(BANK_DIR)/check_faults
FAULTS := "macro orientation" "clock pin" "keep-outs" "scan chain 3"
check-floorplan-faults: $(BANK_DIR)/4_place.def tests/cases/check_floorplan_bank_faults.tcl
	@mkdir -p $(FAULTS_DIR)
	@CHECK_DEF=$< FAULTY_DEF=$(FAULTS_DIR)/faulty.def \
	    TECH_LEF="$(TECH_LEF)" SC_LEF="$(CELL_LEFS)" ADDITIONAL_LEFS="$(BANK_LEFS)" \
	    openroad -no_init -no_splash -exit tests/cases/check_floorplan_bank_faults.tcl > $(FAULTS_DIR)/faulty.log 2>&1 \
	    || { tail -5 $(FAULTS_DIR)/faulty.log >&2; exit 1; }
	@status=0; $(call check_floorplan,BANK,$(FAULTS_DIR)/faulty.def) > $(FAULTS_DIR)/check.log || status=$$?; \
	cat $(FAULTS_DIR)/check.log; \
	test $$status -eq 1 || { echo "check-floorplan-faults: the check ended with $$status, not 1" >&2; exit 1; }; \
	for item in $(FAULTS); do \
	    grep -q "^MISS  $$item " $(FAULTS_DIR)/check.log \
	        || { echo "check-floorplan-faults: no miss for $$item" >&2; exit 1; }; \
	done; \
	echo "check-floorplan-faults: the check failed on each fault"

# A grade's bank must fail the check once its cells and macros take more than 55% of the die.
FULL_BANK_DIR := $(BANK_DIR)/check_full
check-floorplan-full-bank: $(CHECK_FLOORPLAN_BANK_DEF) tests/cases/check_floorplan_full_bank.tcl
	@mkdir -p $(FULL_BANK_DIR)
	@CHECK_DEF=$< FAULTY_DEF=$(FULL_BANK_DIR)/full.def \
	    TECH_LEF="$(TECH_LEF)" SC_LEF="$(CELL_LEFS)" ADDITIONAL_LEFS="$(BANK_LEFS)" \
	    openroad -no_init -no_splash -exit tests/cases/check_floorplan_full_bank.tcl > $(FULL_BANK_DIR)/full.log 2>&1 \
	    || { tail -5 $(FULL_BANK_DIR)/full.log >&2; exit 1; }
	@grep '^added' $(FULL_BANK_DIR)/full.log
	@status=0; $(call check_floorplan,BANK,$(FULL_BANK_DIR)/full.def) > $(FULL_BANK_DIR)/check.log || status=$$?; \
	grep '^[A-Z]*  utilization  ' $(FULL_BANK_DIR)/check.log; \
	test $$status -eq 1 || { echo "check-floorplan-full-bank: the check ended with $$status, not 1" >&2; exit 1; }; \
	grep -q '^MISS  utilization  ' $(FULL_BANK_DIR)/check.log \
	    || { echo "check-floorplan-full-bank: no utilization miss" >&2; exit 1; }; \
	echo "check-floorplan-full-bank: the check failed on the fuller bank"

