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

# Sign-off: every result from the checkout to GDS, the project's own checks, then the whole sign-off run
# (SIGNOFF_FLAGS=--record writes runs/signoff.csv) and the split of its workload power by group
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
	$(MAKE) handoff timing-model-refuses-bad handoff-sdc-refuses-budget abstract-refuses-bad
	$(MAKE) check-handoff
	signoff run signoff/scg.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) power-groups power-groups-refuses
