# Metal-only ECO of release 1.1

# ECO folders, description and patches
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_CASES := $(BUILD)/eco/cases
ECO_DESIGN := eco/design.json
ECO_PATCHES := eco/rtl.patch eco/tb.patch

# Apply with exact context only, since every patch is written against the frozen sources
ECO_PATCH_COMMAND := patch -p1 --no-backup-if-mismatch --forward --fuzz=0

# Sources of the RTL checks and the benches
# The file lists of tb/ are left out, since they name the frozen rtl/ folder.
ECO_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/cells/*.v tests/bench/*.sv)) model/fakeram_256x128.v

# Send the main synthesis and equivalence rules to the patched RTL
ECO_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))' 2>/dev/null)
ECO_SETTINGS = SYNTH_DIR=$(ECO_DIR)/synth EQUIV_DIR=$(ECO_DIR)/equiv DESIGN_DESCRIPTION=$(ECO_DESIGN) \
	RTL_FILES="$(ECO_RTL_FILES)"

.PHONY: eco-src eco-synth eco-equiv-synth eco-src-refuses-bad-patch

# Patched copy of the sources
eco-src: $(ECO_SRC)/patches.sha256
	@echo "eco-src: $(ECO_SRC) holds the sources with $(ECO_PATCHES) applied"

# Stamp the sources and the patches
# A missing patch also removes the copy, so that no check reads a copy made from other patches.
$(ECO_DIR)/src.sha256: tools-force
	@for patch in $(ECO_PATCHES); do \
		if [ ! -f "$$patch" ]; then \
			rm -rf $(ECO_SRC) $(ECO_SRC).new; \
			echo "eco-src: FAIL, the patch $$patch is missing; $(ECO_SRC) is removed"; exit 1; \
		fi; \
	done
	$(call content_stamp,$(ECO_SOURCES) $(ECO_PATCHES),"patches=$(ECO_PATCHES)" "command=$(ECO_PATCH_COMMAND)")

# Copy and patch beside the old copy
# The new copy replaces the old one only once every patch has applied, and the sums of the patches,
# written last, mark it as complete.
$(ECO_SRC)/patches.sha256: $(ECO_DIR)/src.sha256
	rm -rf $(ECO_SRC) $(ECO_SRC).new
	@command -v patch > /dev/null || { echo "eco-src: FAIL, the patch command is missing"; exit 1; }
	@echo "eco-src: copying $(words $(ECO_SOURCES)) source files into $(ECO_SRC).new"
	@mkdir -p $(ECO_SRC).new
	@cp --parents $(ECO_SOURCES) $(ECO_SRC).new/
	@for patch in $(ECO_PATCHES); do \
		echo "eco-src: applying $$patch"; \
		status=0; \
		output=$$($(ECO_PATCH_COMMAND) -d $(ECO_SRC).new -i "$$(realpath "$$patch")" < /dev/null 2>&1) || status=$$?; \
		echo "$$output" | sed 's/^/  /'; \
		if [ $$status -ne 0 ]; then \
			rm -rf $(ECO_SRC).new; \
			echo "eco-src: FAIL, $$patch does not apply to the sources (exit $$status); no copy is left in $(ECO_SRC)"; \
			exit 1; \
		fi; \
		if ! echo "$$output" | grep -q '^patching file '; then \
			rm -rf $(ECO_SRC).new; \
			echo "eco-src: FAIL, $$patch changes no file; no copy is left in $(ECO_SRC)"; \
			exit 1; \
		fi; \
	done
	@sha256sum $(ECO_PATCHES) > $(ECO_SRC).new/patches.sha256
	mv $(ECO_SRC).new $(ECO_SRC)
	@echo "eco-src: $(ECO_SRC) is complete, with $(words $(ECO_PATCHES)) patches applied"

# Check the ECO's RTL list
# An empty list would let synthesis fall back on the frozen RTL.
define eco_check_files
	@test -n "$(strip $(ECO_RTL_FILES))" || { echo "$@: FAIL, $(ECO_DESIGN) lists no RTL files"; exit 1; }
	@for file in $(ECO_RTL_FILES); do \
		case $$file in $(ECO_SRC)/*) ;; *) echo "$@: FAIL, $$file of $(ECO_DESIGN) is outside $(ECO_SRC)"; exit 1;; esac; \
		test -f $$file || { echo "$@: FAIL, $$file is missing"; exit 1; }; \
	done
endef

# Synthesize the patched RTL as the main target does
eco-synth: $(ECO_SRC)/patches.sha256
	$(eco_check_files)
	@echo "eco-synth: $(words $(ECO_RTL_FILES)) RTL files of $(ECO_DESIGN) into $(ECO_DIR)/synth"
	$(MAKE) --no-print-directory synth $(ECO_SETTINGS)

# Prove the patched RTL equal to its netlist
# The synthesis comes first, so that the two never build the same folder side by side.
eco-equiv-synth: eco-synth
	$(eco_check_files)
	$(MAKE) --no-print-directory equiv-synth $(ECO_SETTINGS)

# Refuse a patch that does not apply, and a missing one
# Each case starts from a complete copy, which must be gone afterwards.
ECO_CASE := $(ECO_CASES)/bad_patch
ECO_CASE_RUN = $(MAKE) --no-print-directory eco-src ECO_DIR=$(ECO_CASE)
ECO_BAD_PATCH := tests/cases/eco_bad.patch
ECO_MISSING_PATCH := tests/cases/eco_missing.patch

eco-src-refuses-bad-patch:
	@rm -rf $(ECO_CASE) $(ECO_CASE).log
	@mkdir -p $(ECO_CASES)
	@test ! -e $(ECO_MISSING_PATCH) || { echo "eco-src-refuses-bad-patch: FAIL, $(ECO_MISSING_PATCH) exists"; exit 1; }
	@for case in $(ECO_BAD_PATCH):'does not apply' $(ECO_MISSING_PATCH):'is missing'; do \
		patch=$${case%%:*}; message=$${case#*:}; \
		echo "eco-src-refuses-bad-patch: a complete copy with eco/rtl.patch alone first"; \
		$(ECO_CASE_RUN) ECO_PATCHES=eco/rtl.patch >> $(ECO_CASE).log 2>&1 \
			|| { echo "eco-src-refuses-bad-patch: FAIL, eco/rtl.patch alone was refused, see $(ECO_CASE).log"; exit 1; }; \
		test -f $(ECO_CASE)/src/patches.sha256 \
			|| { echo "eco-src-refuses-bad-patch: FAIL, no complete copy to start from"; exit 1; }; \
		echo "eco-src-refuses-bad-patch: eco/rtl.patch then $$patch, which must be refused"; \
		status=0; \
		$(ECO_CASE_RUN) ECO_PATCHES="eco/rtl.patch $$patch" > $(ECO_CASE).last.log 2>&1 || status=$$?; \
		cat $(ECO_CASE).last.log >> $(ECO_CASE).log; \
		grep '^eco-src: FAIL' $(ECO_CASE).last.log || true; \
		if [ $$status -ne 0 ] && grep -q "^eco-src: FAIL, .*$$patch $$message" $(ECO_CASE).last.log \
			&& [ ! -e $(ECO_CASE)/src ] && [ ! -e $(ECO_CASE)/src.new ]; then \
			echo "eco-src-refuses-bad-patch: $$patch refused, and no copy is left"; \
		else \
			echo "eco-src-refuses-bad-patch: FAIL, exit $$status without the refusal or with a copy left, see $(ECO_CASE).log"; \
			exit 1; \
		fi; \
	done
	@echo "eco-src-refuses-bad-patch: PASS, both bad patches were refused"

# Layout of the ECO: a copy of release 1.1's routed database, changed by its spare cells

ECO_FLOW := $(ECO_DIR)/flow
ECO_BASE := $(BUILD)/flow
ECO_VIEWS := $(ECO_DIR)/handoff
ECO_LAYOUT_ENV := FLOW_BUILD=$(ECO_FLOW) ECO_BASE=$(ECO_BASE)

# Release 1.1's database is rebuilt by the unchanged flow with this thread count,
# which reproduces it byte for byte
ECO_BASE_THREADS := 8

.PHONY: eco-picture eco-base-check eco-base-check-refuses-other eco-layout eco-views eco-checks eco-handoff-unchanged eco-handoff-refuses-moved-pin

eco-base-check: $(ECO_BASE)/6_final.def
	@expected=$$(cut -d' ' -f1 eco/base_def.sha256); \
	actual=$$(sha256sum $(ECO_BASE)/6_final.def | cut -d' ' -f1); \
	if [ "$$expected" = "$$actual" ]; then \
		echo "eco-base-check: PASS, $(ECO_BASE)/6_final.def is release 1.1's database ($${actual:0:16})"; \
	else \
		echo "eco-base-check: FAIL, $(ECO_BASE)/6_final.def has sha256 $${actual:0:16}, release 1.1's has $${expected:0:16}."; \
		echo "eco-base-check: the ECO starts only from release 1.1's database, which the flow rebuilds with THREADS=$(ECO_BASE_THREADS)"; \
		exit 1; \
	fi

# Show the check refusing another routed database: the ECO's own
eco-base-check-refuses-other: $(ECO_FLOW)/6_final.def
	@echo "eco-base-check-refuses-other: the ECO's own DEF as the base, which must fail"
	@status=0; $(MAKE) --no-print-directory eco-base-check ECO_BASE=$(ECO_FLOW) -o $(ECO_FLOW)/6_final.def \
		> $(ECO_DIR)/base_refusal.log 2>&1 || status=$$?; \
	grep '^eco-base-check: FAIL' $(ECO_DIR)/base_refusal.log || true; \
	if [ $$status -ne 0 ] && grep -q '^eco-base-check: FAIL, .* has sha256' $(ECO_DIR)/base_refusal.log; then \
		echo "eco-base-check-refuses-other: PASS, the other database was refused"; \
	else \
		echo "eco-base-check-refuses-other: FAIL, exit $$status without the refusal"; exit 1; \
	fi

$(ECO_FLOW)/%.stamp: FORCE
	@$(STAMP) $@ $(FLOW_COMMON) $(ECO_STAGE_INPUTS)

# Edit the netlist on the spare cells
$(ECO_FLOW)/eco_edit.stamp: ECO_STAGE_INPUTS = eco/spare_eco.tcl eco/eco_common.tcl eco/base_def.sha256
$(ECO_FLOW)/eco_edit.def: $(ECO_FLOW)/eco_edit.stamp $(ECO_BASE)/6_final.def
	$(MAKE) --no-print-directory eco-base-check
	$(ECO_LAYOUT_ENV) $(PNR) eco/spare_eco.tcl 2>&1 | tee $(ECO_FLOW)/eco_edit.log || { rm -f $@; exit 1; }

# Route the changed nets with every other wire held
$(ECO_FLOW)/eco_routed.stamp: ECO_STAGE_INPUTS = eco/eco_route.tcl
$(ECO_FLOW)/eco_routed.def: $(ECO_FLOW)/eco_routed.stamp $(ECO_FLOW)/eco_edit.def
	$(ECO_LAYOUT_ENV) $(PNR) eco/eco_route.tcl 2>&1 | tee $(ECO_FLOW)/eco_route.log || { rm -f $@; exit 1; }

# Splice their wiring into the edited layout
$(ECO_FLOW)/eco_final.def: eco/splice_def.tcl $(ECO_FLOW)/eco_routed.def
	tclsh eco/splice_def.tcl $(ECO_FLOW)/eco_edit.def $(ECO_FLOW)/eco_routed.def $(ECO_FLOW)/eco_nets.txt \
		$(ECO_FLOW)/eco_branches.txt $@ \
		|| { rm -f $@; exit 1; }

# Final database, netlist and timing
$(ECO_FLOW)/6_final.stamp: ECO_STAGE_INPUTS = $(LAYOUT_COMMON) eco/eco_finish.tcl
$(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_final.def $(ECO_FLOW)/6_final.v &: $(ECO_FLOW)/6_final.stamp $(ECO_FLOW)/eco_final.def
	$(ECO_LAYOUT_ENV) $(PNR) eco/eco_finish.tcl 2>&1 | tee $(ECO_FLOW)/6_final.log \
		|| { rm -f $(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_final.def $(ECO_FLOW)/6_final.v; exit 1; }

$(ECO_FLOW)/6_final.gds.stamp: ECO_STAGE_INPUTS = flow/gds.py $(FLOW_TECH)
$(ECO_FLOW)/6_final.gds: $(ECO_FLOW)/6_final.gds.stamp $(ECO_FLOW)/6_final.def
	$(KLAYOUT) -zz -r flow/gds.py -rd tech=$(FLOW_TECH) -rd def_file=$(ECO_FLOW)/6_final.def -rd gds_file=$@ \
		2>&1 | tee $(ECO_FLOW)/6_final_gds.log || { rm -f $@; exit 1; }

# The floorplan check compares the channels with the detailed placement,
# which the ECO takes unchanged from release 1.1
$(ECO_FLOW)/6_detail_place.def: $(ECO_BASE)/6_detail_place.def
	@mkdir -p $(@D)
	cp $< $@

eco-layout: $(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_final.gds $(ECO_FLOW)/6_detail_place.def

# Hand-off views of the changed layout, by the main rules. Those rules would
# build the ECO's folder again from the floorplan on, so the sub-make takes the
# ECO's final files as they are (-o), and the views are made anew whenever the
# final database changes.
ECO_AS_BUILT := -o $(ECO_FLOW)/6_final.odb -o $(ECO_FLOW)/6_final.def -o $(ECO_FLOW)/6_final.v \
	-o $(ECO_FLOW)/6_final.gds
ECO_VIEW_SETTINGS := $(ECO_AS_BUILT) FLOW_BUILD=$(ECO_FLOW) LAYOUT_VIEWS=$(ECO_VIEWS) HANDOFF_DIR=$(ECO_VIEWS)

$(ECO_DIR)/handoff.built: $(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_final.gds
	rm -rf $(ECO_VIEWS) $@
	$(MAKE) --no-print-directory handoff $(ECO_VIEW_SETTINGS)
	touch $@

eco-views: eco-layout $(ECO_DIR)/handoff.built

# The project's own checks on the changed layout, as on release 1.1's
eco-checks: eco-layout
	tclsh scripts/vt_share.tcl $(ECO_FLOW)/6_final.v
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_FLOW)/6_final.v \
		SCAN_CHAINS=$(ECO_FLOW)/scan_chains_tree.txt SCAN_DIR=$(ECO_DIR)/scan
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(ECO_FLOW)/6_final.v XCHECK_DIR=$(ECO_DIR)/xcheck
	$(MAKE) --no-print-directory equiv-final $(ECO_SETTINGS) EQUIV_FINAL_NETLIST=$(ECO_FLOW)/6_final.v
	$(MAKE) --no-print-directory check-floorplan $(ECO_AS_BUILT) FLOW_BUILD=$(ECO_FLOW) FLOW_CHECK_STAGE=6_final
	$(MAKE) --no-print-directory check-port-clocks $(ECO_AS_BUILT) FLOW_BUILD=$(ECO_FLOW)
	$(MAKE) --no-print-directory hold-cells $(ECO_AS_BUILT) FLOW_BUILD=$(ECO_FLOW)
	$(MAKE) --no-print-directory eco-views
	$(MAKE) --no-print-directory check-handoff $(ECO_VIEW_SETTINGS)
	$(MAKE) --no-print-directory eco-handoff-unchanged eco-handoff-refuses-moved-pin
	$(MAKE) --no-print-directory mask-diff

# The abstract and the pin order of the changed layout must equal release 1.1's.
# The abstract's pins come in the order of the database, which reading the DEF
# changes, so they are compared by name.
eco-handoff-unchanged:
	python3 scripts/same_abstract.py $(HANDOFF_DIR)/scg.lef $(ECO_VIEWS)/scg.lef
	@if cmp -s $(HANDOFF_DIR)/pin_order.txt $(ECO_VIEWS)/pin_order.txt; then \
		echo "eco-handoff-unchanged: pin_order.txt equals release 1.1's"; \
	else \
		echo "eco-handoff-unchanged: FAIL, $(ECO_VIEWS)/pin_order.txt differs from $(HANDOFF_DIR)/pin_order.txt"; exit 1; \
	fi

# Show the abstract comparison refusing a copy with one pin shape moved
ECO_ABSTRACT_CASE := $(ECO_CASES)/abstract_moved_pin.lef
eco-handoff-refuses-moved-pin:
	@mkdir -p $(ECO_CASES)
	@awk '!done && /^      LAYER M4 ;/ { print; getline; sub(/RECT  [0-9.]+/, "RECT  0.5"); done = 1 } { print }' \
		$(HANDOFF_DIR)/scg.lef > $(ECO_ABSTRACT_CASE)
	@echo "eco-handoff-refuses-moved-pin: $(ECO_ABSTRACT_CASE) has one M4 pin shape moved, which must fail"
	@status=0; python3 scripts/same_abstract.py $(HANDOFF_DIR)/scg.lef $(ECO_ABSTRACT_CASE) || status=$$?; \
	if [ $$status -eq 1 ]; then \
		echo "eco-handoff-refuses-moved-pin: PASS, the moved pin was refused"; \
	else \
		echo "eco-handoff-refuses-moved-pin: FAIL, exit $$status without the refusal"; exit 1; \
	fi

# Picture of the change: the changed nets and the used spare cells highlighted
eco-picture: $(ECO_FLOW)/6_final.def
	FLOW_BUILD=$(ECO_FLOW) QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -gui eco/eco_picture.tcl 2>&1 | grep '^eco picture' 
