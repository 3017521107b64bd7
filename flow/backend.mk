# BACK-END SETTINGS
# The bank's back end reads the placed database of flow.mk and writes next to it, unless
# BANK_BACKEND_DIR names another folder. Procedures that need the router's own commands come from
# LAYOUT_TOOL_PROCS.
BANK_BACKEND_DIR ?= $(BANK_DIR)
BANK_PLACED ?= $(BANK_DIR)/4_place.odb
LAYOUT_TOOL_PROCS ?= tools/pnr_backend.tcl
RCX_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
KLAYOUT_TECH ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
ECO_SPEF_DIR ?= $(BUILD)/signoff/$(BANK_LEVEL)/parasitics

BANK_BACKEND_DESIGN := $(BANK_DESIGN)
BANK_BACKEND_LEVEL := $(BANK_LEVEL)
BANK_BACKEND_NETLIST = $(BANK_NETLIST)
BANK_BACKEND_LEFS = $(BANK_LEFS)
BANK_BACKEND_LIBS = $(BANK_LIBS)
BANK_VIEWS_DIR = $(BANK_BACKEND_DIR)/views
# The pin depth of the bank's settings, which is the depth of the strip kept free for the pins
BANK_PIN_LENGTH := $(shell sed -n 's/^set PIN_LENGTH \([0-9.]*\).*/\1/p' flow/tlt_bank_settings.tcl)

# STAGE RUNNER
# $(call backend_stage,SCRIPT,LEVEL[,EXTRA]) runs a stage as layout_stage does, with the SS and FF
# Liberty in one session (the script defines the corners) and EXTRA as more environment.
backend_stage = @echo "layout: $($(2)_LEVEL) $(1) SS FF" && mkdir -p $($(2)_DIR)/logs && \
	DESIGN_NAME=$($(2)_DESIGN) LEVEL_NAME=$($(2)_LEVEL) RESULTS_DIR=$($(2)_DIR) NETLIST=$($(2)_NETLIST) \
	SDC_FILE=constraints/$($(2)_LEVEL).func.sdc \
	TECH_LEF="$(TECH_LEF)" SC_LEF="$(CELL_LEFS)" ADDITIONAL_LEFS="$($(2)_LEFS)" \
	LIB_FILES= ADDITIONAL_LIBS= CORNER="SS FF" LIB_SS="$(LIB_SS)" LIB_FF="$(LIB_FF)" \
	MAKE_TRACKS=$(MAKE_TRACKS) SET_RC_TCL=$(SET_RC_TCL) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	RCX_RULES=$(RCX_RULES) LAYOUT_TOOL_PROCS=$(LAYOUT_TOOL_PROCS) $(3) \
	$(PNR) $(PNR_LOG) $($(2)_DIR)/logs/$(1).log flow/$(1).tcl > /dev/null \
	|| { tail -20 $($(2)_DIR)/logs/$(1).log >&2; exit 1; }

# GDS stream of a level's final DEF with the cells' layouts. The platform ships no layout for
# the SRAM macro, so its cell stays empty and sign-off takes it as a black box of its LEF.
stream_gds = @echo "layout: $($(2)_LEVEL) gds" && \
	klayout -zz -r flow/stream_gds.py -rd def=$(1) -rd out=$(3) -rd lyt=$(KLAYOUT_TECH) \
	    -rd lefs="$(TECH_LEF) $(CELL_LEFS) $($(2)_LEFS)" -rd gds="$(CELL_GDS)" -rd empty='^$(MACRO)$$' \
	    > $($(2)_DIR)/logs/stream_gds.log 2>&1 \
	|| { tail -5 $($(2)_DIR)/logs/stream_gds.log >&2; rm -f $(3); exit 1; }

BANK_BACKEND_COMMON := flow/load.tcl $(BANK_SETTINGS) constraints/$(BANK_LEVEL).sdc \
	constraints/$(BANK_LEVEL).func.sdc $(LAYOUT_TOOL_PROCS)

.PHONY: layout-bank-backend bank-cts bank-route bank-finish bank-gds bank-eco bank-views bank-pictures

layout-bank-backend: bank-gds bank-views bank-pictures
bank-cts: $(BANK_BACKEND_DIR)/5_cts.odb
bank-route: $(BANK_BACKEND_DIR)/6_route.odb
bank-finish: $(BANK_BACKEND_DIR)/final.odb
bank-gds: $(BANK_BACKEND_DIR)/final.gds
bank-eco: $(BANK_BACKEND_DIR)/eco.done
bank-views: $(BANK_VIEWS_DIR)/tlt_bank.lef $(foreach corner,SS TT FF,$(BANK_VIEWS_DIR)/tlt_bank_$(corner).lib)

# BANK
$(BANK_BACKEND_DIR)/5_cts.odb: $(BANK_PLACED) flow/cts.tcl $(BANK_BACKEND_COMMON)
	$(call backend_stage,cts,BANK_BACKEND,PLACED_DB=$(BANK_PLACED))

$(BANK_BACKEND_DIR)/6_route.odb: $(BANK_BACKEND_DIR)/5_cts.odb flow/route.tcl $(BANK_BACKEND_COMMON)
	$(call backend_stage,route,BANK_BACKEND)

$(BANK_BACKEND_DIR)/final.odb $(BANK_BACKEND_DIR)/final.def $(BANK_BACKEND_DIR)/final.v \
$(BANK_BACKEND_DIR)/final.spef &: $(BANK_BACKEND_DIR)/6_route.odb flow/finish.tcl $(BANK_BACKEND_COMMON)
	$(call backend_stage,finish,BANK_BACKEND,FINISH_FROM=6_route.odb)

$(BANK_BACKEND_DIR)/final.gds: $(BANK_BACKEND_DIR)/final.def flow/stream_gds.py
	$(call stream_gds,$<,BANK_BACKEND,$@)

# The ECO reads the final layout with sign-off's parasitics of it and writes a new final. It runs
# again once sign-off has extracted a newer final; the ECO stage itself stops on older files.
$(BANK_BACKEND_DIR)/eco.done: $(wildcard $(ECO_SPEF_DIR)/SS.spef $(ECO_SPEF_DIR)/FF.spef) flow/eco.tcl \
		flow/finish.tcl flow/stream_gds.py $(BANK_BACKEND_COMMON) | $(BANK_BACKEND_DIR)/final.odb
	$(call backend_stage,eco,BANK_BACKEND,ECO_SPEF_DIR=$(ECO_SPEF_DIR))
	$(call backend_stage,finish,BANK_BACKEND,FINISH_FROM=8_eco.odb)
	$(call stream_gds,$(BANK_BACKEND_DIR)/final.def,BANK_BACKEND,$(BANK_BACKEND_DIR)/final.gds)
	@touch $@

# VIEWS
# The abstract and each corner's timing view come from the final layout, one session a corner.
$(BANK_VIEWS_DIR)/tlt_bank_closed.lef $(BANK_VIEWS_DIR)/tlt_bank_SS.lib &: $(BANK_BACKEND_DIR)/final.odb \
		$(BANK_BACKEND_DIR)/final.spef flow/views.tcl $(BANK_BACKEND_COMMON)
	$(call layout_stage,views,BANK_BACKEND,SS)

# The abstract is opened over the pin strip once the GDS shows nothing else there.
$(BANK_VIEWS_DIR)/tlt_bank.lef: $(BANK_VIEWS_DIR)/tlt_bank_closed.lef $(BANK_BACKEND_DIR)/final.gds \
		flow/open_pin_strip.py flow/tlt_bank_settings.tcl
	@echo "layout: $(BANK_LEVEL) abstract opened over the pin strip"
	@klayout -zz -r flow/open_pin_strip.py -rd gds=$(BANK_BACKEND_DIR)/final.gds -rd lyt=$(KLAYOUT_TECH) \
	    -rd lef=$< -rd out=$@ -rd depth=$(BANK_PIN_LENGTH) -rd report=$(BANK_BACKEND_DIR)/reports/pin_strip.rpt \
	    > $(BANK_BACKEND_DIR)/logs/open_pin_strip.log 2>&1 \
	|| { tail -25 $(BANK_BACKEND_DIR)/logs/open_pin_strip.log >&2; rm -f $@; exit 1; }

$(BANK_VIEWS_DIR)/tlt_bank_TT.lib: $(BANK_BACKEND_DIR)/final.odb $(BANK_BACKEND_DIR)/final.spef flow/views.tcl \
		$(BANK_BACKEND_COMMON)
	$(call layout_stage,views,BANK_BACKEND,TT)

$(BANK_VIEWS_DIR)/tlt_bank_FF.lib: $(BANK_BACKEND_DIR)/final.odb $(BANK_BACKEND_DIR)/final.spef flow/views.tcl \
		$(BANK_BACKEND_COMMON)
	$(call layout_stage,views,BANK_BACKEND,FF)

# PICTURES
bank-pictures: $(BANK_BACKEND_DIR)/tlt_bank_routed.png

$(BANK_BACKEND_DIR)/tlt_bank_routed.png: $(BANK_BACKEND_DIR)/final.def scripts/picture.sh scripts/picture.tcl
	$(call picture,BANK_BACKEND,1)
