# TOP BACK-END SETTINGS
# The top's back end reads the placed top of flow.mk and writes next to it. The bank's GDS lies
# beside the folder of the views that the top was laid out with.
TOP_BANK_GDS ?= $(patsubst %/views,%,$(TOP_BANK_VIEWS))/final.gds
TOP_PLACED_DEF := $(TOP_DIR)/4_place.def
TOP_BACKEND_COMMON := flow/load.tcl $(TOP_SETTINGS) flow/outline_settings.tcl constraints/$(TOP_LEVEL).sdc \
	constraints/$(TOP_LEVEL).func.sdc $(LAYOUT_TOOL_PROCS) $(TOP_BANK_LIB_SS) $(TOP_BANK_LIB_FF)

# STAGE RUNNER
# $(call top_stage,SCRIPT[,EXTRA]) runs a stage of the top with the SS and FF Liberty, the bank's
# view of each corner among them, in one session, and EXTRA as more environment.
# $(call top_stage_in,FOLDER,SCRIPT[,EXTRA]) does the same with FOLDER for results and logs.
top_stage = $(call top_stage_in,$(TOP_DIR),$(1),$(2))
top_stage_in = @echo "layout: $(notdir $(1)) $(2) SS FF" && mkdir -p $(1)/logs && \
	DESIGN_NAME=$(TOP_DESIGN) LEVEL_NAME=$(TOP_LEVEL) RESULTS_DIR=$(1) NETLIST=$(TOP_NETLIST) \
	SDC_FILE=constraints/$(TOP_LEVEL).func.sdc \
	TECH_LEF="$(TECH_LEF)" SC_LEF="$(CELL_LEFS)" ADDITIONAL_LEFS="$(TOP_LEFS)" \
	LIB_FILES= ADDITIONAL_LIBS= CORNER="SS FF" \
	LIB_SS="$(LIB_SS) $(TOP_BANK_LIB_SS)" LIB_FF="$(LIB_FF) $(TOP_BANK_LIB_FF)" \
	MAKE_TRACKS=$(MAKE_TRACKS) SET_RC_TCL=$(SET_RC_TCL) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	RCX_RULES=$(RCX_RULES) LAYOUT_TOOL_PROCS=$(LAYOUT_TOOL_PROCS) TOP_TOOL_PROCS=$(TOP_TOOL_PROCS) $(3) \
	$(PNR) $(PNR_LOG) $(1)/logs/$(2).log flow/$(2).tcl > /dev/null \
	|| { tail -20 $(1)/logs/$(2).log >&2; exit 1; }

.PHONY: layout-top-backend top-cts top-route top-eco top-clock-slew top-finish top-gds top-pictures

layout-top-backend: top-gds top-pictures
top-cts: $(TOP_DIR)/5_cts.odb
top-route: $(TOP_DIR)/6_route.odb
top-eco: $(TOP_DIR)/7_eco.odb
top-clock-slew: $(TOP_DIR)/7_clock.odb
top-finish: $(TOP_DIR)/final.odb
top-gds: $(TOP_DIR)/final.gds

# TOP
$(TOP_DIR)/5_cts.odb: $(TOP_DIR)/4_place.odb flow/top_cts.tcl $(TOP_BACKEND_COMMON)
	$(call top_stage,top_cts)

$(TOP_DIR)/6_route.odb: $(TOP_DIR)/5_cts.odb flow/top_route.tcl flow/top_port_order.tcl $(TOP_TOOL_PROCS) $(TOP_BACKEND_COMMON)
	$(call top_stage,top_route)

# The routed ECO mends the router's last markers on the routed database.
$(TOP_DIR)/7_eco.odb: $(TOP_DIR)/6_route.odb flow/top_eco.tcl $(TOP_TOOL_PROCS) $(TOP_BACKEND_COMMON)
	$(call top_stage,top_eco)

# A grade's top takes each clock gate copy whose registers' clock slew at TT passes the aim one
# size up, on the routed database; the stage runs at TT alone. The next stage repairs the setup
# that the faster gates take from their registers' input paths.
TOP_ROUTED_LAST := $(if $(GRADE),7_timing.odb,7_eco.odb)

$(TOP_DIR)/7_clock.odb: $(TOP_DIR)/7_eco.odb flow/top_clock_slew.tcl $(TOP_BACKEND_COMMON) $(TOP_BANK_LIB_TT)
	$(call top_stage,top_clock_slew,CLOCK_FROM=7_eco.odb LIB_TT="$(LIB_TT) $(TOP_BANK_LIB_TT)")

$(TOP_DIR)/7_timing.odb: $(TOP_DIR)/7_clock.odb flow/top_clock_timing.tcl flow/port_buffers.tcl $(TOP_TOOL_PROCS) \
		$(TOP_BACKEND_COMMON)
	$(call top_stage,top_clock_timing)

# The stage's own last check must fail with no rounds, on the top as the routed ECO left it, with
# an aim under every layout's worst pin.
CLOCK_SLEW_SELFTEST_AIM := 30

.PHONY: clock-slew-selftest
clock-slew-selftest: $(TOP_DIR)/7_eco.odb
	rm -rf $(TOP_DIR)/clock_slew_selftest
	-$(call top_stage_in,$(TOP_DIR)/clock_slew_selftest,top_clock_slew,CLOCK_FROM=$(abspath $(TOP_DIR)/7_eco.odb) \
	    CLOCK_ROUNDS=0 CLOCK_SLEW_AIM=$(CLOCK_SLEW_SELFTEST_AIM) LIB_TT="$(LIB_TT) $(TOP_BANK_LIB_TT)") 2> /dev/null
	grep 'Error: .*a register clock pin keeps .* ps of slew at TT' $(TOP_DIR)/clock_slew_selftest/logs/top_clock_slew.log
	@echo "self-test: the clock slew stage failed with no rounds, as it should"

# A grade's top takes SLVT cells with setup to spare back to LVT before the finish.
TOP_THRESHOLD_SWAPS := $(if $(GRADE),$(TOP_DIR)/threshold_swaps.txt)

$(TOP_DIR)/threshold_swaps.txt: $(TOP_DIR)/$(TOP_ROUTED_LAST) flow/threshold.tcl $(TOP_BACKEND_COMMON)
	$(call top_stage,threshold,THRESHOLD_FROM=$(TOP_ROUTED_LAST))

$(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef &: $(TOP_DIR)/$(TOP_ROUTED_LAST) \
		$(TOP_THRESHOLD_SWAPS) flow/finish.tcl $(TOP_BACKEND_COMMON)
	$(call top_stage,finish,FINISH_FROM=$(TOP_ROUTED_LAST) $(if $(TOP_THRESHOLD_SWAPS),THRESHOLD_SWAPS=$(TOP_THRESHOLD_SWAPS)))

# The top is streamed with empty banks, which then take the bank's own GDS; only a routed bank
# has one. $(call merge_gds,FOLDER) writes FOLDER/final.gds from FOLDER/final.def.
merge_gds = @echo "layout: $(notdir $(1)) gds" && \
	klayout -zz -r flow/stream_gds.py -rd def=$(1)/final.def -rd out=$(1)/final_banks_empty.gds -rd lyt=$(KLAYOUT_TECH) \
	    -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(TOP_LEFS)" -rd gds="$(CELL_GDS)" -rd empty='^($(MACRO)|$(BANK_DESIGN))$$' \
	    > $(1)/logs/stream_gds.log 2>&1 \
	&& klayout -zz -r flow/top_merge_gds.py -rd top=$(1)/final_banks_empty.gds -rd block=$(TOP_BANK_GDS) \
	    -rd cell=$(BANK_DESIGN) -rd out=$(1)/final.gds >> $(1)/logs/stream_gds.log 2>&1 \
	|| { tail -5 $(1)/logs/stream_gds.log >&2; rm -f $(1)/final.gds; exit 1; }; \
	rm -f $(1)/final_banks_empty.gds

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(TOP_BANK_GDS) flow/stream_gds.py flow/top_merge_gds.py
	$(call merge_gds,$(TOP_DIR))

# SIGN-OFF ECO
# A grade's top: the setup that sign-off still misses is repaired on the final layout with
# sign-off's parasitics and both modes' constraints, whose port delays count from sign-off's own
# mean clock arrival, and the finish, GDS and pictures follow. It runs again once sign-off has
# extracted a newer final; the stage itself stops on older parasitics.
# The rerouted nets read up to 7 ps less hold than the repair's estimate of them, so hold is mended
# at every end under TOP_ECO_HOLD_MARGIN (ps).
ifneq ($(GRADE),)
TOP_ECO_HOLD_MARGIN := 8
# The flat hierarchy's mean clock arrival, which counts the banks' registers, lay 7 to 8 ps later at SS
# than sign-off's in release-10, and the compute inputs missed by 4.7 ps there. The input paths of the
# render and compute ports are therefore taken to TOP_ECO_PORT_SETUP (ports, aim, hold floor; ps) of
# setup at SS by the threshold trade of flow/port_threshold.tcl.
TOP_ECO_PORT_SETUP := rnd_*,cmp_* 15 8

.PHONY: top-signoff-eco
top-signoff-eco: $(TOP_DIR)/eco.done

$(TOP_DIR)/eco.done: $(wildcard $(ECO_SPEF_DIR)/SS.spef $(ECO_SPEF_DIR)/FF.spef) flow/eco.tcl \
		flow/port_threshold.tcl flow/finish.tcl flow/stream_gds.py flow/top_merge_gds.py \
		$(TOP_BACKEND_COMMON) | $(TOP_DIR)/final.odb
	$(call top_stage,eco,ECO_SPEF_DIR=$(ECO_SPEF_DIR) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	    PORT_SETUP_AIM="$(TOP_ECO_PORT_SETUP)")
	$(call top_stage,finish,FINISH_FROM=8_eco.odb)
	$(call merge_gds,$(TOP_DIR))
	@touch $@
endif

# A bank GDS that no rule of this tree makes is named here, so that its absence reads plainly.
ifeq ($(filter $(BANK_BACKEND_DIR)/final.gds,$(TOP_BANK_GDS)),)
$(TOP_BANK_GDS):
	@echo "layout: the top's GDS needs the routed bank's GDS $@" >&2; exit 1
endif

# PICTURES
# The placed top without the grid, and the routed top with its signal wires and without the grid
top-pictures: $(TOP_DIR)/tlt_top_placed.png $(TOP_DIR)/tlt_top_routed.png

routed_picture = @rm -f $@; \
	TECH_LEF="$(TECH_LEF)" SC_LEF="$(CELL_LEFS)" ADDITIONAL_LEFS="$(TOP_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$@ \
	    PICTURE_WIDTH=$(TOP_PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen $(2) \
	    openroad -no_init -no_splash -exit $(1) > $(@D)/logs/$(notdir $(basename $@)).log 2>&1 \
	    && test -s $@ || { tail -5 $(@D)/logs/$(notdir $(basename $@)).log >&2; exit 1; }; \
	echo "picture: $@"

$(TOP_DIR)/tlt_top_routed.png: $(TOP_DIR)/final.def flow/top_routed_picture.tcl
	$(call routed_picture,flow/top_routed_picture.tcl)

# FIRST ECO
# The 1.1 GHz levels only: a grade builds its window in by the placement's hold repair.
ifeq ($(GRADE),)
# The release top: delay cells on the short render and compute inputs of the routed top, so that
# the neighbouring registers get a window of 30 ps on each side. It starts from the routed top of
# the rules above, which stay as they are, and writes into a folder of its own.
ECO1_DESIGN := tlt_top_eco1
ECO1_DIR := $(BUILD)/$(ECO1_DESIGN)

.PHONY: layout-eco1 top-eco1 eco1-finish eco1-gds eco1-pictures
layout-eco1: eco1-gds eco1-pictures
top-eco1: $(ECO1_DIR)/8_eco1.odb
eco1-finish: $(ECO1_DIR)/final.odb
eco1-gds: $(ECO1_DIR)/final.gds
eco1-pictures: $(ECO1_DIR)/$(ECO1_DESIGN)_routed.png $(ECO1_DIR)/$(ECO1_DESIGN)_cells.png

$(ECO1_DIR)/8_eco1.odb: $(TOP_DIR)/final.odb flow/top_eco1.tcl flow/top_eco1_settings.tcl $(TOP_BACKEND_COMMON)
	$(call top_stage_in,$(ECO1_DIR),top_eco1,ECO_START=$(TOP_DIR)/final.odb)

$(ECO1_DIR)/final.odb $(ECO1_DIR)/final.def $(ECO1_DIR)/final.v $(ECO1_DIR)/final.spef &: $(ECO1_DIR)/8_eco1.odb \
		flow/finish.tcl $(TOP_BACKEND_COMMON)
	$(call top_stage_in,$(ECO1_DIR),finish,FINISH_FROM=8_eco1.odb)

$(ECO1_DIR)/final.gds: $(ECO1_DIR)/final.def $(TOP_BANK_GDS) flow/stream_gds.py flow/top_merge_gds.py
	$(call merge_gds,$(ECO1_DIR))

# The routed top as above, and the spine with the ECO's cells marked
$(ECO1_DIR)/$(ECO1_DESIGN)_routed.png: $(ECO1_DIR)/final.def flow/top_routed_picture.tcl
	$(call routed_picture,flow/top_routed_picture.tcl)

$(ECO1_DIR)/$(ECO1_DESIGN)_cells.png: $(ECO1_DIR)/final.def flow/top_eco1_picture.py
	python3 flow/top_eco1_picture.py --def $< --lef $(CELL_LEFS) $(TOP_LEFS) --bank $(BANK_DESIGN) --prefix eco1_ --out $@
endif
