# Tool commands
# Every other make file reaches the tools through these variables only.

THREADS ?= 4

# synthesis
SYNTH := gatesyn

# place and route (OpenROAD command set)
PNR := laypnr -exit -threads $(THREADS)

# simulation
SIM := poppy sim

# Four-state gate-level simulation with the cells' timing off
SIM_GATE_OPTIONS = -nospecify --threads $(THREADS)

# equivalence
EQUIV := eqcheck

# Keep the including make file's default goal
tools_default_goal := $(.DEFAULT_GOAL)

# Build folders
SYNTH_DIR := build/synth
TECH_DIR := build/tech
EQUIV_DIR := build/equiv

# RTL sources, from the design description once it lists them
DESIGN_DESCRIPTION := design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_DESCRIPTION)"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(sort $(wildcard rtl/*.sv))
endif

# Top-level units, kept as modules so that each cell carries its unit's name.
# The bank pairs are kept as modules too. Flattened into the gather, their word
# select merged with the OR of the four banks into some 250 gates that read
# the macros of two banks, whose read data crossed the band between channel
# mouths and held most of global routing's edges over the held-back capacity.
SYNTH_UNITS := scg_ingress scg_popcount scg_butterfly scg_packer scg_word_queue scg_gather scg_bank scg_rob scg_egress \
	scg_apb scg_regs

# Trial override of the reorder depth; empty takes the RTL's default
ROB_DEPTH ?=

# Threshold flavours, the first giving the flops
TECH_VT := R L SL

# Helper that the constraints source for their port budgets
SIGNOFF_SDC := /opt/signoff/sdc.tcl

.PHONY: techsetup techsetup-refuses-withdrawn synth equiv-synth equiv-stitch equiv-final print-tools equiv-refuses-mutant vt-share vt-share-refuses-slvt tools-force
tools-force:

# Write a content stamp, and touch it only when the listed content changes. The
# temporary file has the shell's number, since make calls run side by side in CI.
# $(1): files to hash, $(2): further words that the result depends on
define content_stamp
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { printf '%s\n' $(2); sha256sum $(1); } > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "$@: inputs changed"; fi
endef

# Technology set-up, regenerated on every call but rewritten only when it changes
techsetup: $(TECH_DIR)/tech.tcl

$(TECH_DIR)/tech.tcl $(TECH_DIR)/tech.mk &: scripts/techsetup.tcl tools-force
	tclsh scripts/techsetup.tcl generate $(TECH_DIR) $(TECH_VT)

# Show the set-up refusing the withdrawn macro
techsetup-refuses-withdrawn: $(TECH_DIR)/tech.tcl
	@echo "techsetup-refuses-withdrawn: checking tests/cases/withdrawn_macro.v, which must fail"
	@status=0; tclsh scripts/techsetup.tcl check tests/cases/withdrawn_macro.v > $(TECH_DIR)/refusal.log 2>&1 || status=$$?; \
	cat $(TECH_DIR)/refusal.log; \
	if [ $$status -eq 1 ] && grep -q 'u_bank0_ram is the withdrawn fakeram7_256x256' $(TECH_DIR)/refusal.log; then \
		echo "techsetup-refuses-withdrawn: PASS, the withdrawn macro was refused"; \
	else \
		echo "techsetup-refuses-withdrawn: FAIL, exit $$status without the expected refusal"; exit 1; \
	fi

# Synthesis
synth: $(SYNTH_DIR)/scg.v

$(SYNTH_DIR)/inputs.sha256: $(TECH_DIR)/tech.tcl tools-force
	$(call content_stamp,$(RTL_FILES) $(DESIGN_DESCRIPTION) tools/synth.tcl constraints/scg_func.sdc $(SIGNOFF_SDC) $(TECH_DIR)/tech.tcl \
		$$(sed -n 's/^TECH_CELL_LIBS_SLOW := //p; s/^TECH_MACRO_LIBS_SLOW := //p' $(TECH_DIR)/tech.mk),\
		"$$($(SYNTH) --version)" "rob_depth=$(ROB_DEPTH)" "units=$(SYNTH_UNITS)" "clk_period=$(SCG_CLK_PERIOD)")

$(SYNTH_DIR)/scg.v $(SYNTH_DIR)/cells_by_unit.txt &: SHELL := /bin/bash
$(SYNTH_DIR)/scg.v $(SYNTH_DIR)/cells_by_unit.txt &: $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/scg.v $(SYNTH_DIR)/cells_by_unit.txt $(SYNTH_DIR)/stages
	set -o pipefail; $(SYNTH) tools/synth.tcl out=$(SYNTH_DIR) tech=$(TECH_DIR)/tech.tcl \
		sdc=constraints/scg_func.sdc sdc_dir=$(dir $(SIGNOFF_SDC)) threads=$(THREADS) \
		"units=$(SYNTH_UNITS)" "rob_depth=$(ROB_DEPTH)" "files=$(RTL_FILES)" 2>&1 | tee $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/cells_by_unit.txt
	tclsh scripts/techsetup.tcl check $(SYNTH_DIR)/scg.v

# Equivalence of the synthesized netlist with the RTL
EQUIV_RUN = tclsh tools/equiv.tcl

equiv-synth: $(EQUIV_DIR)/synth/pass

$(EQUIV_DIR)/synth/inputs.sha256: $(SYNTH_DIR)/scg.v tools-force
	$(call content_stamp,$(SYNTH_DIR)/scg.v $(RTL_FILES) $(DESIGN_DESCRIPTION) tools/equiv.tcl tools/equiv.job.in $(TECH_DIR)/tech.tcl,\
		"$$($(SYNTH) --version)" "$$($(EQUIV) --version)" "rob_depth=$(ROB_DEPTH)")

$(EQUIV_DIR)/synth/pass: $(EQUIV_DIR)/synth/inputs.sha256
	rm -f $@
	SYNTH="$(SYNTH)" EQUIV="$(EQUIV)" THREADS=$(THREADS) ROB_DEPTH="$(ROB_DEPTH)" \
		$(EQUIV_RUN) $(SYNTH_DIR)/scg.v $(EQUIV_DIR)/synth $(TECH_DIR)/tech.tcl $(SYNTH_DIR)/stages $(RTL_FILES)
	touch $@

# Equivalence of the stitched netlist of the placement flow with the RTL
equiv-stitch: $(EQUIV_DIR)/stitch/pass

build/flow/4_scan_stitch.v: build/flow/4_scan_stitch.odb ;

$(EQUIV_DIR)/stitch/inputs.sha256: build/flow/4_scan_stitch.v tools-force
	$(call content_stamp,build/flow/4_scan_stitch.v $(RTL_FILES) $(DESIGN_DESCRIPTION) tools/equiv.tcl tools/equiv.job.in $(TECH_DIR)/tech.tcl,\
		"$$($(SYNTH) --version)" "$$($(EQUIV) --version)" "rob_depth=$(ROB_DEPTH)")

$(EQUIV_DIR)/stitch/pass: $(EQUIV_DIR)/stitch/inputs.sha256
	rm -f $@
	SYNTH="$(SYNTH)" EQUIV="$(EQUIV)" THREADS=$(THREADS) ROB_DEPTH="$(ROB_DEPTH)" \
		$(EQUIV_RUN) build/flow/4_scan_stitch.v $(EQUIV_DIR)/stitch $(TECH_DIR)/tech.tcl - $(RTL_FILES)
	touch $@

# Four-state check that no control output is unknown after reset, on the RTL and on a netlist.
# The netlist's cell models come from the scan runner of mk/scan.mk.
XCHECK_DIR := build/xcheck
XCHECK_NETLIST ?= build/synth/scg.v

.PHONY: xcheck xcheck-rtl xcheck-netlist
xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	@mkdir -p $(XCHECK_DIR)
	$(SIM) -f tb/scg_xcheck_tb.f --top scg_xcheck_tb --seed 1 2>&1 | tee $(XCHECK_DIR)/rtl.log
	grep -q '^BENCH PASS' $(XCHECK_DIR)/rtl.log

xcheck-netlist: $(XCHECK_NETLIST) $(TECH_DIR)/tech.mk
	@mkdir -p $(XCHECK_DIR)
	$(SCAN_RUN) cells $(XCHECK_NETLIST) $(XCHECK_DIR)/cells.v
	$(SIM) $(SIM_GATE_OPTIONS) $(XCHECK_DIR)/cells.v model/fakeram_256x128.v $(XCHECK_NETLIST) \
		tb/scg_xcheck_tb.sv --top scg_xcheck_tb --seed 1 2>&1 | tee $(XCHECK_DIR)/netlist.log
	grep -q '^BENCH PASS' $(XCHECK_DIR)/netlist.log

# Show the four-state check failing on the RTL with the reset of the egress
# valid flag taken out of a copy of its unit
XCHECK_CASE := $(XCHECK_DIR)/unreset
.PHONY: xcheck-refuses-unreset
xcheck-refuses-unreset:
	@mkdir -p $(XCHECK_CASE)
	sed '0,/^      out_valid <= 1.b0;$$/{//d}' rtl/scg_egress.sv > $(XCHECK_CASE)/scg_egress.sv
	@test "$$(diff rtl/scg_egress.sv $(XCHECK_CASE)/scg_egress.sv | grep -c '^<')" -eq 1
	@echo "xcheck-refuses-unreset: egress valid flag left without reset, which must fail"
	@status=0; $(SIM) $(XCHECK_CASE)/scg_egress.sv -f tb/scg_xcheck_tb.f --top scg_xcheck_tb --seed 1 \
		> $(XCHECK_CASE)/rtl.log 2>&1 || status=$$?; \
	grep -m 3 '^ERROR\|^BENCH' $(XCHECK_CASE)/rtl.log || true; \
	if grep -q '^BENCH FAIL' $(XCHECK_CASE)/rtl.log && grep -q '^ERROR m_axis_tvalid unknown' $(XCHECK_CASE)/rtl.log; then \
		echo "xcheck-refuses-unreset: PASS, the check found m_axis_tvalid unknown after reset"; \
	else \
		echo "xcheck-refuses-unreset: FAIL, exit $$status without m_axis_tvalid reported unknown"; exit 1; \
	fi

# Equivalence of the routed netlist with the RTL
EQUIV_FINAL_NETLIST ?= build/flow/6_final.v

equiv-final: $(EQUIV_FINAL_NETLIST)
	rm -f $(EQUIV_DIR)/final/pass
	SYNTH="$(SYNTH)" EQUIV="$(EQUIV)" THREADS=$(THREADS) ROB_DEPTH="$(ROB_DEPTH)" \
		$(EQUIV_RUN) $(EQUIV_FINAL_NETLIST) $(EQUIV_DIR)/final $(TECH_DIR)/tech.tcl - $(RTL_FILES)
	touch $(EQUIV_DIR)/final/pass

# First words of the tool commands, for a check that the machine has them
print-tools:
	@echo $(firstword $(SYNTH)) $(firstword $(PNR)) $(firstword $(SIM)) $(firstword $(EQUIV))

# Show the equivalence check failing on a netlist with one AND gate turned into an OR gate
equiv-refuses-mutant: $(SYNTH_DIR)/scg.v
	@echo "equiv-refuses-mutant: one AND2 of the synthesized netlist becomes an OR2, which must fail"
	@mkdir -p $(EQUIV_DIR)
	sed '0,/^  AND2x2_ASAP7_75t_R /s//  OR2x2_ASAP7_75t_R /' $(SYNTH_DIR)/scg.v > $(EQUIV_DIR)/mutant.v
	@if cmp -s $(SYNTH_DIR)/scg.v $(EQUIV_DIR)/mutant.v; then echo "equiv-refuses-mutant: FAIL, no gate was changed"; exit 1; fi
	@status=0; SYNTH="$(SYNTH)" EQUIV="$(EQUIV)" THREADS=$(THREADS) ROB_DEPTH="$(ROB_DEPTH)" \
		$(EQUIV_RUN) $(EQUIV_DIR)/mutant.v $(EQUIV_DIR)/mutant $(TECH_DIR)/tech.tcl - $(RTL_FILES) > $(EQUIV_DIR)/mutant.log 2>&1 || status=$$?; \
	grep '^equiv:' $(EQUIV_DIR)/mutant.log; \
	if [ $$status -ne 0 ] && grep -q 'FAIL .*: not equivalent (exit 1)' $(EQUIV_DIR)/mutant.log; then \
		echo "equiv-refuses-mutant: PASS, the mutant was found not equivalent"; \
	else \
		echo "equiv-refuses-mutant: FAIL, exit $$status without a disproof"; exit 1; \
	fi

# Threshold flavour share of the synthesized netlist
vt-share: $(SYNTH_DIR)/scg.v
	tclsh scripts/vt_share.tcl $(SYNTH_DIR)/scg.v

# Show the share check failing on a netlist with too much SLVT
vt-share-refuses-slvt:
	@echo "vt-share-refuses-slvt: checking tests/cases/slvt_heavy.v, which must fail"
	@mkdir -p $(SYNTH_DIR)
	@status=0; tclsh scripts/vt_share.tcl tests/cases/slvt_heavy.v > $(SYNTH_DIR)/vt_refusal.log 2>&1 || status=$$?; \
	cat $(SYNTH_DIR)/vt_refusal.log; \
	if [ $$status -eq 1 ] && grep -q 'FAIL SLVT is 40.00% of cells' $(SYNTH_DIR)/vt_refusal.log; then \
		echo "vt-share-refuses-slvt: PASS, the SLVT-heavy netlist was refused"; \
	else \
		echo "vt-share-refuses-slvt: FAIL, exit $$status without the expected refusal"; exit 1; \
	fi

.DEFAULT_GOAL := $(tools_default_goal)
