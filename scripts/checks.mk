# OWN CHECKS
# Scan shift on the routed netlists, the reset check on the RTL, the SLVT share of the routed
# layouts and the bump sources. The simulator's command lines come from tools/checks.mk. A speed
# grade checks its own levels into a folder of its own.
include tools/checks.mk

BUILD ?= build
CHECKS := $(BUILD)/checks$(GRADE_SUFFIX)
KIT_VERILOG ?= $(FLOW_HOME)/platforms/asap7/verilog
SCAN_STAGE ?= final
# The top of release 1.1 is that after its first ECO, which keeps the scan chains of the routed top.
CHECK_TOP_DIR ?= $(if $(GRADE),$(TOP_DIR),$(BUILD)/tlt_top_eco1)
CHECK_TOP_CHAINS ?= $(TOP_DIR)/scan_chains.txt
SLVT_LAYOUTS ?= $(BUILD)/$(BANK_LEVEL)/final.def $(CHECK_TOP_DIR)/final.def

.PHONY: checks scan-check-bank scan-check-top reset-check slvt-check bump-check checks-selftest

checks: scan-check-bank scan-check-top reset-check slvt-check bump-check reset-paths

# SCAN SHIFT
# $(1) is the build folder that holds the bank's netlist and chain list, $(2) the output folder.
# The check takes each level by its module's name.
scan_check = scripts/scan_check.py --kit $(KIT_VERILOG) --simulator "$(SCAN_SIM)" --testbench tb/tlt_scan_tb.sv
bank_files = $(1)/$(BANK_LEVEL)/$(SCAN_STAGE).v $(1)/$(BANK_LEVEL)/scan_chains.txt
scan_bank = $(scan_check) --level tlt_bank --netlist $(1)/$(BANK_LEVEL)/$(SCAN_STAGE).v \
    --chains $(1)/$(BANK_LEVEL)/scan_chains.txt --out $(2)
scan_top = $(scan_check) --level tlt_top --netlist $(CHECK_TOP_DIR)/$(SCAN_STAGE).v \
    --chains $(CHECK_TOP_CHAINS) --block tlt_bank $(call bank_files,$(1)) --out $(2)

scan-check-bank:
	$(call scan_bank,$(BUILD),$(CHECKS)/scan_tlt_bank)

scan-check-top:
	$(call scan_top,$(BUILD),$(CHECKS)/scan_tlt_top)

# RESET
# $(1) is the run folder, $(2) the folder whose rtl/ is simulated. The kit's sequential models
# give the clock gate cell that tlt_clock_gate instantiates.
reset_files = python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + name for name in json.load(open("designs/$(TOP_LEVEL).json"))["files"]))'
reset_check = rm -rf $(1) && mkdir -p $(1) && \
    { echo $(KIT_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v; $(reset_files) $(2); \
      echo tb/fakeram_256x64.sv; echo tb/tlt_reset_check_tb.sv; } > $(1)/files.f && \
    $(RESET_SIM) $(1) $(1)/files.f tlt_reset_check_tb && \
    grep -q '^reset check: run complete' $(1)/sim.log

reset-check:
	$(call reset_check,$(CHECKS)/reset,.)

# SLVT SHARE
slvt-check:
	mkdir -p $(CHECKS)
	scripts/slvt_share.py $(SLVT_LAYOUTS) > $(CHECKS)/slvt_share.txt; status=$$?; cat $(CHECKS)/slvt_share.txt; exit $$status

# BUMP SOURCES
# The top's sign-off configuration feeds each rail at its bumps; the points must match the routed
# top's M9 straps.
BUMP_DEF ?= $(CHECK_TOP_DIR)/final.def
bump-check:
	scripts/bump_sources.py $(BUMP_DEF) signoff/tlt_top_common.toml --check

# SELF-TEST
# Each check runs on its bad input from tests/cases/ and must fail for the reason that the bad
# input gives. A bad input that no longer applies (the patch or the cut matches nothing) fails
# the self-test too.
SELFTEST := $(CHECKS)/selftest
expect_failure = if $(1); then echo "self-test: $(2) passed its bad input" >&2; exit 1; \
    else echo "self-test: $(2) failed on its bad input, as it should"; fi

# A grade's top also has the clock slew stage's own check, which must fail with no rounds.
ifneq ($(GRADE),)
checks-selftest: clock-slew-selftest
endif

checks-selftest:
	rm -rf $(SELFTEST)
	mkdir -p $(SELFTEST)/cut/$(BANK_LEVEL) $(SELFTEST)/patched
# scan: the bank with one scan input cut inside a chain, alone and under the top
	cp $(BUILD)/$(BANK_LEVEL)/scan_chains.txt $(SELFTEST)/cut/$(BANK_LEVEL)/
	sed -f tests/cases/scan_check_cut.sed $(BUILD)/$(BANK_LEVEL)/$(SCAN_STAGE).v > $(SELFTEST)/cut/$(BANK_LEVEL)/$(SCAN_STAGE).v
	@if cmp -s $(BUILD)/$(BANK_LEVEL)/$(SCAN_STAGE).v $(SELFTEST)/cut/$(BANK_LEVEL)/$(SCAN_STAGE).v; then \
	    echo "self-test: scan_check_cut.sed cuts nothing in this netlist" >&2; exit 1; fi
	@$(call expect_failure,$(call scan_bank,$(SELFTEST)/cut,$(SELFTEST)/scan_tlt_bank),scan check of the bank)
	grep '^shift: FAIL' $(SELFTEST)/scan_tlt_bank/report.txt
	@$(call expect_failure,$(call scan_top,$(SELFTEST)/cut,$(SELFTEST)/scan_tlt_top),scan check of the top)
	grep '^shift: FAIL' $(SELFTEST)/scan_tlt_top/report.txt
# reset: the RTL with one reset taken out
	cp -r rtl $(SELFTEST)/patched/
	patch -d $(SELFTEST)/patched -p1 < tests/cases/reset_check_no_reset.patch
	@$(call expect_failure,$(call reset_check,$(SELFTEST)/reset,$(SELFTEST)/patched),reset check)
	grep 'reset check: control outputs unknown' $(SELFTEST)/reset/sim.log
# slvt: too many SLVT cells, a cut-off DEF and a missing file
	@$(call expect_failure,scripts/slvt_share.py tests/cases/slvt_heavy.def,SLVT check on slvt_heavy.def)
	@$(call expect_failure,scripts/slvt_share.py tests/cases/slvt_truncated.def,SLVT check on slvt_truncated.def)
	@$(call expect_failure,scripts/slvt_share.py $(SELFTEST)/missing.def,SLVT check on a missing file)
# bump sources: one feed point moved off its strap, and a DEF without the VSS straps
	sed 's/\["M9", 18.750, 5.000\]/["M9", 19.750, 5.000]/' signoff/tlt_top_common.toml > $(SELFTEST)/moved_point.toml
	@if cmp -s signoff/tlt_top_common.toml $(SELFTEST)/moved_point.toml; then \
	    echo "self-test: the moved point matches nothing in signoff/tlt_top_common.toml" >&2; exit 1; fi
	@$(call expect_failure,scripts/bump_sources.py $(BUMP_DEF) $(SELFTEST)/moved_point.toml --check,bump check of a moved point)
	awk '/^ *- VSS /{vss=1} /^ *- VDD /{vss=0} !(vss && / M9 /)' $(BUMP_DEF) > $(SELFTEST)/no_vss_straps.def
	@$(call expect_failure,scripts/bump_sources.py $(SELFTEST)/no_vss_straps.def signoff/tlt_top_common.toml --check,bump check of a DEF without VSS straps)
# pin strip: the bank's GDS with one M4 wire across the strip of its pins
	klayout -zz -r tests/cases/pin_strip_intruder.py -rd gds=$(BUILD)/$(BANK_LEVEL)/final.gds -rd out=$(SELFTEST)/pin_strip_intruder.gds
	@$(call expect_failure,klayout -zz -r flow/open_pin_strip.py -rd gds=$(SELFTEST)/pin_strip_intruder.gds \
	    -rd lyt=$(KLAYOUT_TECH) -rd lef=$(BUILD)/$(BANK_LEVEL)/views/tlt_bank_closed.lef \
	    -rd out=$(SELFTEST)/pin_strip.lef -rd depth=$(BANK_PIN_LENGTH) 2> $(SELFTEST)/pin_strip.log,pin strip check on a GDS with a wire in the strip)
	grep -q 'other metal in the strip: 1 shapes' $(SELFTEST)/pin_strip.log
	@echo "self-test: every check failed on its bad input"

# RESET PATHS
# The register port's crossing registers, elaborated from the RTL under $(1), must see no reset
# synchronizer output or reset pin through logic at their data, enable or reset inputs. Of the
# output ports that a requester takes together, at most one register bit may see one.
RESET_PATHS_SELFTEST := $(CHECKS)/reset_paths_selftest
reset_paths = scripts/reset_paths.py --root $(1) --out $(2) --port-group cfg_ack,cfg_rdata \
    --port-group cmp_rvalid,cmp_rlanes,cmp_rtag,cmp_rdata

.PHONY: reset-paths reset-paths-selftest
checks-selftest: reset-paths-selftest

reset-paths:
	$(call reset_paths,.,$(CHECKS)/reset_paths)

# Each patch puts a synchronizer's output back into one crossing register's load or reset term,
# or into the reset of a port output register beside cfg_ack.
reset-paths-selftest:
	rm -rf $(RESET_PATHS_SELFTEST)
	mkdir -p $(RESET_PATHS_SELFTEST)/words $(RESET_PATHS_SELFTEST)/acknowledge $(RESET_PATHS_SELFTEST)/read_data
# request words loaded under the cfg_clk synchronizer's output
	cp -r rtl $(RESET_PATHS_SELFTEST)/words/
	patch -d $(RESET_PATHS_SELFTEST)/words -p1 < tests/cases/reset_paths_direct_reset.patch
	@$(call expect_failure,$(call reset_paths,$(RESET_PATHS_SELFTEST)/words,$(RESET_PATHS_SELFTEST)/words/out) \
	    > $(RESET_PATHS_SELFTEST)/words.log,reset path check on the request words)
	grep -F 'FAIL u_cfg_port.request_address (cfg_clk) starts at u_cfg_reset.rst_n_out' $(RESET_PATHS_SELFTEST)/words.log
# acknowledge level reset by the gpu_clk synchronizer's output
	cp -r rtl $(RESET_PATHS_SELFTEST)/acknowledge/
	patch -d $(RESET_PATHS_SELFTEST)/acknowledge -p1 < tests/cases/reset_paths_registers_direct.patch
	@$(call expect_failure,$(call reset_paths,$(RESET_PATHS_SELFTEST)/acknowledge,$(RESET_PATHS_SELFTEST)/acknowledge/out) \
	    > $(RESET_PATHS_SELFTEST)/acknowledge.log,reset path check on the acknowledge level)
	grep -F 'FAIL u_registers.acknowledge_level (gpu_clk) starts at u_gpu_reset.rst_n_out' $(RESET_PATHS_SELFTEST)/acknowledge.log
# read data cleared by the cfg_clk synchronizer's output beside cfg_ack
	cp -r rtl $(RESET_PATHS_SELFTEST)/read_data/
	patch -d $(RESET_PATHS_SELFTEST)/read_data -p1 < tests/cases/reset_paths_port_outputs.patch
	@$(call expect_failure,$(call reset_paths,$(RESET_PATHS_SELFTEST)/read_data,$(RESET_PATHS_SELFTEST)/read_data/out) \
	    > $(RESET_PATHS_SELFTEST)/read_data.log,reset path check on the register port outputs)
	grep -F 'FAIL port group cfg_ack, cfg_rdata has 33 register bits starting at u_cfg_reset.rst_n_out' $(RESET_PATHS_SELFTEST)/read_data.log
