# scg block
# Every result is rebuilt from committed files into build/. Stages are redone when the
# content of their inputs changes (scripts/stamp.sh), not when their dates do.

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := all

ROOT := $(CURDIR)
BUILD := build
STAMP := sh scripts/stamp.sh

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: all FORCE
FORCE:

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

all: layout

# Sign-off: every result from the checkout to GDS, the project's own checks on the layout, the
# whole sign-off run (SIGNOFF_FLAGS=--record writes its rows of runs/signoff.csv) and the split of
# the workload power by group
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
	$(MAKE) check-port-clocks port-clocks-refuses-skew
	$(MAKE) hold-cells hold-cells-refuses
	$(MAKE) handoff register-id-refuses-missing timing-model-refuses-bad handoff-sdc-refuses-budget abstract-refuses-bad
	$(MAKE) check-handoff
	$(MAKE) signoff-scg
	$(MAKE) power-groups power-groups-refuses

# The whole sign-off run of the layout
.PHONY: signoff-scg
signoff-scg:
	signoff run signoff/scg.toml -j $(THREADS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff_scg.log 2>&1; \
		status=$$?; tail -40 $(BUILD)/signoff_scg.log; exit $$status
