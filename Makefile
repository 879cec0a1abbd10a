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

# Sign-off: every result from the checkout to GDS, the project's own checks on release 1.1's layout and
# on the ECO's, then both whole sign-off runs (SIGNOFF_FLAGS=--record writes the ECO's rows of
# runs/signoff.csv) and the split of release 1.1's workload power by group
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
	$(MAKE) eco-base-check eco-src eco-src-refuses-bad-patch
	$(MAKE) eco-equiv-synth
	$(MAKE) eco-checks mask-diff-refuses-base eco-base-check-refuses-other
	$(MAKE) -j 2 signoff-release-1-1 signoff-eco
	$(MAKE) power-groups power-groups-refuses

# The whole sign-off runs of both layouts, side by side. Release 1.1's run is
# held to its record, and only the ECO's run takes SIGNOFF_FLAGS (--record),
# since two runs must not write the record at once.
SIGNOFF_SIDE_THREADS := $(shell expr $(THREADS) - 1)

.PHONY: signoff-release-1-1 signoff-eco
signoff-release-1-1:
	signoff run signoff/scg.toml -j $(SIGNOFF_SIDE_THREADS) > $(BUILD)/signoff_scg.log 2>&1; \
		status=$$?; tail -40 $(BUILD)/signoff_scg.log; exit $$status

signoff-eco:
	signoff run signoff/scg_eco.toml -j $(SIGNOFF_SIDE_THREADS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff_scg_eco.log 2>&1; \
		status=$$?; tail -40 $(BUILD)/signoff_scg_eco.log; exit $$status
