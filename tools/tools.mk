# SHARED SETTINGS
BUILD ?= build
THREADS ?= 4

# LEVELS AND GRADES
# GRADE names a speed grade by its gpu_clk frequency in MHz, such as 1250; left empty, the levels are
# those of the 1.1 GHz release. A grade's levels carry it as a suffix to their names, which name their
# build folders, constraints, settings and design files, while their modules stay tlt_bank and tlt_top.
GRADE ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
BANK_LEVEL := tlt_bank$(GRADE_SUFFIX)
TOP_LEVEL := tlt_top$(GRADE_SUFFIX)
LEVELS := $(BANK_LEVEL) $(TOP_LEVEL)
MODULE_$(BANK_LEVEL) := tlt_bank
MODULE_$(TOP_LEVEL) := tlt_top
KIT_PLATFORM ?= $(FLOW_HOME)/platforms/asap7

.PHONY: platform synth $(addprefix synth-,$(LEVELS)) $(addprefix equiv-,$(LEVELS)) FORCE

# PLATFORM COPY
# The run-time copy of the kit without the withdrawn fakeram_256x128. Other makefiles take every view
# from here.
PLATFORM_DIR := $(BUILD)/platform
PLATFORM_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
MACRO := fakeram_256x64

# Cells are LVT and SLVT. The RVT sequential library is read for the kit clock gate that
# tlt_clock_gate instantiates (ICGx1_ASAP7_75t_R), and nothing else of RVT is used.
VT_TAGS := L SL
RVT_TAG := R
CELL_LEFS := $(foreach tag,$(VT_TAGS) $(RVT_TAG),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
CELL_GDS := $(foreach tag,$(VT_TAGS) $(RVT_TAG),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
MACRO_LEFS := $(PLATFORM_DIR)/lef/$(MACRO).lef
MACRO_LIBS := $(PLATFORM_LIB_DIR)/$(MACRO).lib
MACRO_VERILOG := $(PLATFORM_DIR)/verilog/$(MACRO).v

# Liberty by corner (SS, TT, FF). Cells come first, since the first library sets the units, and the
# SRAM's typical view comes last in every corner.
cell_libs = $(foreach vt,LVT SLVT,\
    $(PLATFORM_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(PLATFORM_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(PLATFORM_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(PLATFORM_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(PLATFORM_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
    $(PLATFORM_LIB_DIR)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib
LIB_SS := $(strip $(call cell_libs,SS) $(MACRO_LIBS))
LIB_TT := $(strip $(call cell_libs,TT) $(MACRO_LIBS))
LIB_FF := $(strip $(call cell_libs,FF) $(MACRO_LIBS))

# The routed bank's views, which its back end writes. The top takes them as a hardened block.
BANK_VIEWS := $(BUILD)/$(BANK_LEVEL)/views
BANK_LEF := $(BANK_VIEWS)/tlt_bank.lef
BANK_GDS := $(BUILD)/$(BANK_LEVEL)/final.gds
BANK_LIB_SS := $(BANK_VIEWS)/tlt_bank_SS.lib
BANK_LIB_TT := $(BANK_VIEWS)/tlt_bank_TT.lib
BANK_LIB_FF := $(BANK_VIEWS)/tlt_bank_FF.lib

# CONTENT STAMPS
# A stamp holds the checksums of its inputs and is rewritten only when they change, so targets rebuild
# on new contents and not on new dates. Each writer takes a file of its own, since both speed grades
# may check a stamp at once.
STAMPS := $(BUILD)/stamps
define update_stamp
	@mkdir -p $(dir $@)
	@new=$@.new$$$$; ( $(1) ) > $$new && if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; echo "stamp: $@ changed"; fi
endef

$(STAMPS)/platform.sum: FORCE
	$(call update_stamp,{ sha256sum flow/platform.sh; cd $(KIT_PLATFORM) && find -L . -type f -printf '%P %s\n' | sort; })

$(PLATFORM_DIR): $(STAMPS)/platform.sum
	flow/platform.sh $(KIT_PLATFORM) $@
	@touch $@

platform: $(PLATFORM_DIR)

# SYNTHESIS
# Sources and include folders come from each level's design file.
DESIGNS ?= designs
design_field = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]] or []))' $(DESIGNS)/$(1).json $(2) 2>/dev/null)
SYNTH_SDC_$(BANK_LEVEL) := constraints/$(BANK_LEVEL).func.sdc
SYNTH_SDC_$(TOP_LEVEL) := constraints/$(TOP_LEVEL).func.sdc
SYNTH_BLOCK_LIBS_$(TOP_LEVEL) := $(wildcard $(BANK_LIB_SS))

define synth_level
$(STAMPS)/$(1).synth.sum: FORCE $(STAMPS)/platform.sum
	$$(call update_stamp,{ echo $$(call design_field,$(1),files) $$(call design_field,$(1),inc); \
	    sha256sum tools/synth.tcl $$(call design_field,$(1),files) \
	    constraints/$(1).sdc $$(SYNTH_SDC_$(1)) $(STAMPS)/platform.sum $$(SYNTH_BLOCK_LIBS_$(1)); })

$(BUILD)/$(1)/synth.v: $(STAMPS)/$(1).synth.sum | $(PLATFORM_DIR)
	@test -n "$$(call design_field,$(1),files)" || { echo "synth: no sources in $(DESIGNS)/$(1).json" >&2; exit 1; }
	@mkdir -p $$(@D)
	@rm -f $$@
	@printf '%s\n' $$(call design_field,$(1),files) > $$(@D)/rtl.f
	SYNTH_OUT=$$(@D) SYNTH_RTL=$$(@D)/rtl.f SYNTH_SDC=$$(SYNTH_SDC_$(1)) SYNTH_THREADS=$(THREADS) \
	    SYNTH_LIBS="$(LIB_SS)" SYNTH_BLOCK_LIBS="$$(SYNTH_BLOCK_LIBS_$(1))" \
	    SYNTH_INCLUDE="$$(call design_field,$(1),inc)" \
	    gatesyn tools/synth.tcl $(MODULE_$(1)) > $$(@D)/synth.log 2>&1 \
	    || { tail -20 $$(@D)/synth.log >&2; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $$(@D)/synth.log
	scripts/check_withdrawn.sh $$@ || { rm -f $$@; exit 1; }

synth-$(1): $(BUILD)/$(1)/synth.v
endef
$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))

synth: $(addprefix synth-,$(LEVELS))

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder
# of equiv/ with copies of its inputs one folder below. The top has two clocks, so its glitch and
# crossing rule is off and those are left to sign-off's crossing check.
EQUIV_CLOCKS_tlt_bank := gpu_clk
EQUIV_CLOCKS_tlt_top := gpu_clk cfg_clk
EQUIV_RULES_tlt_top := control_rule: off
comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = [$(subst $(space),$(comma) ,$(foreach item,$(1),'$(item)'))]

define equiv_level
equiv-$(1): $(BUILD)/$(1)/synth.v
	rm -rf $(BUILD)/$(1)/equiv
	mkdir -p $(BUILD)/$(1)/equiv/in
	cp -r $(BUILD)/$(1)/synth.v $(BUILD)/$(1)/ref.v $(BUILD)/$(1)/ref.v.boxes $(BUILD)/$(1)/stages \
	    $(BUILD)/$(1)/equiv/in/
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/synth.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(MODULE_$(1))'"; \
	  echo "verilog_design2_top: '$(MODULE_$(1))'"; \
	  echo "liberty_files: $$(call yaml_list,$$(realpath $(LIB_SS)))"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $$(call yaml_list,$(EQUIV_CLOCKS_$(MODULE_$(1))))"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	  $(if $(EQUIV_RULES_$(MODULE_$(1))),echo "$(EQUIV_RULES_$(MODULE_$(1)))";) \
	} > $(BUILD)/$(1)/equiv/job.yaml
	cd $$$$(realpath $(BUILD)/$(1)/equiv) && eqcheck --config job.yaml
endef
$(foreach level,$(LEVELS),$(eval $(call equiv_level,$(level))))

# EQUIVALENCE OF THE PLACED NETLIST
# The layout adds scan chains, so scan_en is held at 0 and scan_out is taken off the reference and off
# a copy of the placed netlist; the chains themselves are checked by the scan shift simulation.
define equiv_placed_level
equiv-placed-$(1): $(BUILD)/$(1)/4_place.v
	rm -rf $(BUILD)/$(1)/equiv_placed
	mkdir -p $(BUILD)/$(1)/equiv_placed/in
	gatesyn ref --top $(MODULE_$(1)) $(foreach library,$(LIB_SS),--lib $(library)) $$(if $$(filter tlt_top,$(MODULE_$(1))),--blackbox tlt_bank) \
	    --remove-port scan_out -o $(BUILD)/$(1)/equiv_placed/in/ref.v $$(call design_field,$(1),files) \
	    > $(BUILD)/$(1)/equiv_placed/ref.log 2>&1 || { tail -20 $(BUILD)/$(1)/equiv_placed/ref.log >&2; exit 1; }
	scripts/strip_ports.py $$< $(BUILD)/$(1)/equiv_placed/in/placed.v -- scan_out
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/placed.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(MODULE_$(1))'"; \
	  echo "verilog_design2_top: '$(MODULE_$(1))'"; \
	  echo "liberty_files: $$(call yaml_list,$$(realpath $(LIB_SS)))"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $$(call yaml_list,$(EQUIV_CLOCKS_$(MODULE_$(1))))"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	  $(if $(EQUIV_RULES_$(MODULE_$(1))),echo "$(EQUIV_RULES_$(MODULE_$(1)))";) \
	} > $(BUILD)/$(1)/equiv_placed/job.yaml
	cd $$$$(realpath $(BUILD)/$(1)/equiv_placed) && eqcheck --config job.yaml
endef
$(foreach level,$(LEVELS),$(eval $(call equiv_placed_level,$(level))))
