# scg block
# Every result is rebuilt from committed files into build/. Stages are redone when the
# content of their inputs changes (scripts/stamp.sh), not when their dates do.

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := all

ROOT := $(CURDIR)
BUILD := build
STAMP := sh scripts/stamp.sh

# Period of clk in ps that synthesis and the layout close at: the 1.1 GHz grade.
# The constraints read it from the environment. A step that judges the layout
# at the other grade sets it on its own command line. The period is kept in a
# file that is rewritten only when it changes, so that the stages see a new
# period as content.
LAYOUT_CLK_PERIOD := 909
override SCG_CLK_PERIOD := $(LAYOUT_CLK_PERIOD)
export SCG_CLK_PERIOD
GRADE_FILE := $(BUILD)/clk_period.txt
$(shell mkdir -p $(BUILD) && { [ "$$(cat $(GRADE_FILE) 2>/dev/null)" = "$(LAYOUT_CLK_PERIOD)" ] || echo $(LAYOUT_CLK_PERIOD) > $(GRADE_FILE); })

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: all FORCE
FORCE:

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

all: layout

# Sign-off: every result from the checkout to GDS, the project's own checks on the layout, the
# whole sign-off run at each grade (SIGNOFF_FLAGS=--record writes their rows of runs/signoff.csv)
# and the split of the workload power by group
.PHONY: signoff
signoff: layout
	$(MAKE) vt-share-refuses-slvt techsetup-refuses-withdrawn equiv-stitch scan-shift scan-shift-refuses-broken \
		xcheck xcheck-refuses-unreset flow-cases proofs proofs-refusals bench-tiles bench-tiles-refuses-carry \
		gating-share gating-share-refuses
	tclsh scripts/vt_share.tcl $(BUILD)/flow/6_final.v
	$(MAKE) scan-shift SCAN_NETLIST=$(BUILD)/flow/6_final.v SCAN_CHAINS=$(BUILD)/flow/scan_chains_tree.txt
	$(MAKE) xcheck-netlist XCHECK_NETLIST=$(BUILD)/flow/6_final.v
	$(MAKE) equiv-final
	$(MAKE) check-floorplan FLOW_CHECK_STAGE=6_final
	$(MAKE) check-port-clocks port-clocks-refuses-skew macro-clocks-refuses-late
	$(MAKE) check-read-cycle read-cycle-refuses-slow-read
	$(MAKE) hold-cells hold-cells-refuses
	$(MAKE) handoff register-id-refuses-missing timing-model-refuses-bad handoff-sdc-refuses-budget abstract-refuses-bad
	$(MAKE) check-handoff
	$(MAKE) signoff-grades
	$(MAKE) power-groups POWER_SIGNOFF=$(BUILD)/signoff/scg_1g1 POWER_DIR=$(BUILD)/power/scg_1g1
	$(MAKE) power-groups POWER_SIGNOFF=$(BUILD)/signoff/scg POWER_DIR=$(BUILD)/power/scg
	$(MAKE) power-groups-refuses POWER_SIGNOFF=$(BUILD)/signoff/scg_1g1

# The whole sign-off run of the layout at each speed grade, side by side, each
# with half the threads. Each writes its own rows of runs/signoff.csv.
SIGNOFF_CONFIGS := scg_1g1 scg
SIGNOFF_THREADS ?= $(shell echo $$(( $(THREADS) > 1 ? $(THREADS) / 2 : 1 )))

.PHONY: signoff-grades
signoff-grades:
	@pids=""; for config in $(SIGNOFF_CONFIGS); do 		echo "signoff-grades: $$config started"; 		signoff run signoff/$$config.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff_$$config.log 2>&1 & 		pids="$$pids $$!"; 	done; 	status=0; for pid in $$pids; do wait $$pid || status=1; done; 	for config in $(SIGNOFF_CONFIGS); do echo "=== $$config"; tail -40 $(BUILD)/signoff_$$config.log; done; 	exit $$status
