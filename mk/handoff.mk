# Hand-off folder and the checks of its views against the layout

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CASES := $(BUILD)/handoff-cases
HANDOFF_CHECK_CORNERS := slow fast

.PHONY: handoff check-handoff timing-model-flat check-timing-model handoff-sdc-layout check-handoff-sdc check-abstract \
	timing-model-refuses-bad handoff-sdc-refuses-budget abstract-refuses-bad

# Copies of the routed layout, the pin order, the technology set-up and the routed chain order
$(HANDOFF_DIR)/scg.gds: $(FLOW_BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/pin_order.txt: $(FLOW_PIN_ORDER)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/tech.tcl: $(TECH_DIR)/tech.tcl
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/tech.mk: $(TECH_DIR)/tech.mk
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/scan_chains.txt: $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(@D)
	cp $(FLOW_BUILD)/scan_chains_tree.txt $@

HANDOFF_COPIES := $(HANDOFF_DIR)/scg.gds $(HANDOFF_DIR)/pin_order.txt $(HANDOFF_DIR)/tech.tcl $(HANDOFF_DIR)/tech.mk \
	$(HANDOFF_DIR)/scan_chains.txt

# The layout's release and its base and metal revision. The base revision counts
# new base-layer layouts (1.0: 1, 1.1: 2, 2.0: 3, 2.1: 4, 2.2: 5), the metal revision the metal
# changes on one base (1.2 was metal revision 2 of base 2). The register
# interface ID is read from the RTL.
LAYOUT_RELEASE := 2.2
LAYOUT_BASE_REVISION := 5
LAYOUT_METAL_REVISION := 1
REGISTER_ID_SOURCE := rtl/scg_apb.sv
REGISTER_ID_CASES := $(BUILD)/handoff-cases/register_id

# Manifest of every file in the folder, the work folder aside. A work tree
# that differs from its commit is named so, since the files then come from
# uncommitted sources. The views come from mk/layout.mk, which make reads
# after this file, so they are named through its phony target.
handoff: views $(HANDOFF_COPIES)
	@commit=$$(git rev-parse HEAD); \
	if [ -n "$$(git status --porcelain --untracked-files=no)" ]; then commit="$$commit with uncommitted changes"; fi; \
	register_id=$$(python3 scripts/register_id.py $(REGISTER_ID_SOURCE)) || { echo "handoff: $$register_id"; exit 1; }; \
	{ echo "# scg hand-off, built from commit $$commit"; \
	  echo "# layout of release $(LAYOUT_RELEASE): base revision $(LAYOUT_BASE_REVISION), metal revision $(LAYOUT_METAL_REVISION)"; \
	  echo "# register interface ID $$register_id"; \
	  echo "# file size_bytes sha256"; \
	  cd $(HANDOFF_DIR) && find . -path ./work -prune -o -type f ! -name 'MANIFEST*' -printf '%P\n' | LC_ALL=C sort \
	    | while read -r file; do echo "$$file $$(stat -c %s "$$file") $$(sha256sum "$$file" | cut -d' ' -f1)"; done; \
	} > $(HANDOFF_DIR)/MANIFEST.new
	@listed=$$(grep -vc '^#' $(HANDOFF_DIR)/MANIFEST.new); \
	for file in $(notdir $(VIEW_FILES) $(HANDOFF_COPIES)); do \
		grep -q "^$$file " $(HANDOFF_DIR)/MANIFEST.new || { echo "handoff: FAIL, $$file is missing from the manifest"; exit 1; }; \
	done; \
	mv $(HANDOFF_DIR)/MANIFEST.new $(HANDOFF_DIR)/MANIFEST; \
	echo "handoff: $$listed files in $(HANDOFF_DIR), listed in $(HANDOFF_DIR)/MANIFEST"
	@head -3 $(HANDOFF_DIR)/MANIFEST

# Show the ID reading failing on a copy of the APB unit without its IDENTIFIER
.PHONY: register-id-refuses-missing
register-id-refuses-missing:
	@mkdir -p $(REGISTER_ID_CASES)
	sed '/localparam.*IDENTIFIER/d' $(REGISTER_ID_SOURCE) > $(REGISTER_ID_CASES)/no_identifier.sv
	@if python3 scripts/register_id.py $(REGISTER_ID_CASES)/no_identifier.sv; then \
		echo "register-id-refuses-missing: FAIL, an ID was read from a unit without one"; exit 1; \
	else echo "register-id-refuses-missing: PASS, the reading failed"; fi

# Every check of the views against the layout: the abstract once, the
# constraints and the timing models at each speed grade
check-handoff: check-abstract check-handoff-sdc check-timing-model

# Open a shell loop over the grades given, setting grade, period (clk's, in ps)
# and prefix (of the grade's constraint files). The grades come from mk/layout.mk.
handoff_grade_loop = for entry in $(foreach grade,$(1),$(grade):$(VIEW_GRADE_PERIOD_$(grade)):$(VIEW_GRADE_PREFIX_$(grade))); do \
	IFS=: read -r grade period prefix <<< "$$entry";

# Grades of the refusal cases, each run taking seconds: the layout's grade first, then the other
HANDOFF_REFUSAL_GRADES = $(VIEW_LAYOUT_GRADE) $(filter-out $(VIEW_LAYOUT_GRADE),$(VIEW_GRADES))

# Run a refusal case's check, which must fail, into its log, show the log's
# first FAIL lines, and pass only on exit status 1 with the expected message
# found. The steps go inside a shell loop. $(1): target name, $(2): grade of the
# case, empty for none, $(3): check command, $(4): log, $(5): FAIL lines shown,
# $(6): shell test of the log for the expected message, $(7): line printed on a
# refusal, $(8): what the log lacks, printed on a failure
handoff_refusal = status=0; $(3) > $(4) 2>&1 || status=$$?; \
	grep '^FAIL\|FAIL,' $(4) | head -$(5) || true; \
	if [ $$status -eq 1 ] && $(6); then \
		echo "$(1): $(strip $(7))"; \
	else \
		echo "$(1): FAIL$(if $(2), at $(2)), exit $$status without $(strip $(8))"; exit 1; \
	fi

# Comma for a function's argument, where a bare one would split it
comma := ,

# Timing models at SS and FF of each mode against the flat netlist, its SPEF and the mode's constraints of each
# grade. Both grades share the models, and each grade's flat timing judges them with its own port constraints.
# The flat timing comes first, for all eight runs, and the models are then compared with it.
TIMING_MODEL_RUN = $(call timing_model_run)

# Run the check in a work folder, $(1), or in the check's own
timing_model_run = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CHECK_WORK=$(or $(1),$(HANDOFF_WORK)) $(PNR) scripts/check_timing_model.tcl

timing-model-flat: handoff
	@mkdir -p $(HANDOFF_WORK)
	@$(call handoff_grade_loop,$(VIEW_GRADES)) for mode in $(VIEW_MODES); do for corner in $(HANDOFF_CHECK_CORNERS); do \
		log=$(HANDOFF_WORK)/timing_model_$${grade}_$${mode}_$${corner}.flat.log; \
		echo "timing-model-flat: $$grade ($$period ps) $$mode at $$corner"; \
		SCG_CLK_PERIOD=$$period HANDOFF_ROLE=flat HANDOFF_GRADE=$$grade HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
			HANDOFF_SDC=$(HANDOFF_DIR)/scg_$$prefix$$mode.sdc $(TIMING_MODEL_RUN) > $$log 2>&1 \
			|| { grep 'FAIL\|Error' $$log; echo "timing-model-flat: FAIL at $$grade, see $$log"; exit 1; }; \
	done; done; done

check-timing-model: timing-model-flat
	@failed=""; $(call handoff_grade_loop,$(VIEW_GRADES)) \
		runs=0; faults=0; for mode in $(VIEW_MODES); do for corner in $(HANDOFF_CHECK_CORNERS); do \
			log=$(HANDOFF_WORK)/timing_model_$${grade}_$${mode}_$${corner}.model.log; runs=$$((runs + 1)); \
			SCG_CLK_PERIOD=$$period HANDOFF_ROLE=model HANDOFF_GRADE=$$grade HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
				$(TIMING_MODEL_RUN) > $$log 2>&1 || faults=$$((faults + 1)); \
			grep '^check_timing_model\|^FAIL\|Error' $$log | grep -v '^check_timing_model [^:]*: port ' || true; \
		done; done; \
		if [ $$faults -ne 0 ]; then \
			echo "check-timing-model: FAIL at $$grade ($$period ps), $$faults of $$runs runs failed"; failed="$$failed $$grade"; \
		else echo "check-timing-model: PASS at $$grade ($$period ps), $$runs runs"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "check-timing-model: FAIL at$$failed"; exit 1; fi; \
	echo "check-timing-model: PASS at $(VIEW_GRADES)"

# Show the check failing on a model with one arc changed, on one whose popcount inputs' setup is 15 ps
# looser than the allowance for the left-out output arcs covers, on a model of the wrong corner, and on
# constraints whose ingress budget leaves the block negative slack in the flat timing and the model alike.
# The loosened setup is looked for on its port bus, since it need not move its group's worst slack.
timing-model-refuses-bad: timing-model-flat
	@mkdir -p $(HANDOFF_CASES)/timing_model
	tclsh tests/cases/timing_model_arc_changed.tcl $(HANDOFF_DIR)/scg_func_slow.lib $(HANDOFF_CASES)/timing_model/arc_changed.lib
	tclsh tests/cases/timing_model_setup_loosened.tcl $(HANDOFF_DIR)/scg_func_slow.lib $(HANDOFF_CASES)/timing_model/setup_loosened.lib
	@$(call handoff_grade_loop,$(HANDOFF_REFUSAL_GRADES)) \
		for case in arc_changed:ingress/outputs/setup:$(HANDOFF_CASES)/timing_model/arc_changed.lib \
				setup_loosened:port\ s_axis_tuser/inputs/setup:$(HANDOFF_CASES)/timing_model/setup_loosened.lib \
				wrong_corner:.*:$(HANDOFF_DIR)/scg_func_fast.lib; do \
			name=$${case%%:*}; figure=$${case#*:}; figure=$${figure%%:*}; model=$${case##*:}; \
			log=$(HANDOFF_CASES)/timing_model/$${grade}_$$name.log; \
			echo "timing-model-refuses-bad: $$name, $$grade ($$period ps) func at SS with $$(basename $$model), which must fail"; \
			$(call handoff_refusal,timing-model-refuses-bad,$$grade,\
				SCG_CLK_PERIOD=$$period HANDOFF_ROLE=model HANDOFF_GRADE=$$grade HANDOFF_MODE=func HANDOFF_CORNER=slow \
				HANDOFF_MODEL=$$model HANDOFF_CASE_WORK=$(HANDOFF_CASES)/timing_model $(TIMING_MODEL_RUN),$$log,4,\
				grep -q "^FAIL $$figure: .*off the flat timing's" $$log,\
				$$name refused at $$grade,$$figure off the flat timing); \
		done; \
		work=$(HANDOFF_CASES)/timing_model/$${grade}_budget_overrun; mkdir -p $$work; \
		sed -f tests/cases/timing_model_budget_overrun.sed $(HANDOFF_DIR)/scg_$${prefix}func.sdc > $$work/scg_func.sdc; \
		if cmp -s $(HANDOFF_DIR)/scg_$${prefix}func.sdc $$work/scg_func.sdc; then \
			echo "timing-model-refuses-bad: FAIL at $$grade, budget_overrun changed no budget"; exit 1; fi; \
		echo "timing-model-refuses-bad: budget_overrun, $$grade ($$period ps) func at SS with the ingress inputs' budget at 900 ps"; \
		echo "timing-model-refuses-bad: budget_overrun must fail on negative slack alone"; \
		SCG_CLK_PERIOD=$$period HANDOFF_ROLE=flat HANDOFF_GRADE=$$grade HANDOFF_MODE=func HANDOFF_CORNER=slow \
			HANDOFF_SDC=$$work/scg_func.sdc $(call timing_model_run,$$work) > $$work/flat.log 2>&1 \
			|| { grep 'FAIL\|Error' $$work/flat.log; echo "timing-model-refuses-bad: FAIL, the flat timing of budget_overrun failed"; exit 1; }; \
		$(call handoff_refusal,timing-model-refuses-bad,$$grade,\
			SCG_CLK_PERIOD=$$period HANDOFF_ROLE=model HANDOFF_GRADE=$$grade HANDOFF_MODE=func HANDOFF_CORNER=slow \
			$(call timing_model_run,$$work),$$work/model.log,4,\
			grep -q '^FAIL ingress/inputs/setup: negative port slack' $$work/model.log \
				&& ! grep -q "off the flat timing's" $$work/model.log,\
			budget_overrun refused at $$grade,negative slack alone on ingress/inputs/setup); \
	done
	@echo "timing-model-refuses-bad: PASS at $(HANDOFF_REFUSAL_GRADES), all three bad models and the overrun budget were refused"

# Hand-off constraints of each grade with the hand-off netlist and SPEF against the routed layout with the
# committed constraints at the grade's period. The layout's timing comes first, for both modes at both grades.
HANDOFF_SDC_RUN = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CHECK_WORK=$(HANDOFF_WORK) $(PNR) scripts/check_handoff_sdc.tcl

handoff-sdc-layout: handoff
	@mkdir -p $(HANDOFF_WORK)
	@$(call handoff_grade_loop,$(VIEW_GRADES)) for mode in $(VIEW_MODES); do \
		log=$(HANDOFF_WORK)/handoff_sdc_$${grade}_$$mode.layout.log; \
		echo "handoff-sdc-layout: $$grade ($$period ps) $$mode"; \
		SCG_CLK_PERIOD=$$period HANDOFF_ROLE=layout HANDOFF_GRADE=$$grade HANDOFF_MODE=$$mode FLOW_SDC=constraints/scg_$$mode.sdc \
			$(HANDOFF_SDC_RUN) > $$log 2>&1 \
			|| { grep 'FAIL\|Error' $$log; echo "handoff-sdc-layout: FAIL at $$grade, see $$log"; exit 1; }; \
	done; done

check-handoff-sdc: handoff-sdc-layout
	@failed=""; $(call handoff_grade_loop,$(VIEW_GRADES)) \
		runs=0; faults=0; for mode in $(VIEW_MODES); do \
			log=$(HANDOFF_WORK)/handoff_sdc_$${grade}_$$mode.handoff.log; runs=$$((runs + 1)); \
			SCG_CLK_PERIOD=$$period HANDOFF_ROLE=handoff HANDOFF_GRADE=$$grade HANDOFF_MODE=$$mode \
				HANDOFF_SDC=$(HANDOFF_DIR)/scg_$$prefix$$mode.sdc $(HANDOFF_SDC_RUN) > $$log 2>&1 || faults=$$((faults + 1)); \
			grep '^check_handoff_sdc\|^FAIL\|Error' $$log; \
		done; \
		if [ $$faults -ne 0 ]; then \
			echo "check-handoff-sdc: FAIL at $$grade ($$period ps), $$faults of $$runs modes failed"; failed="$$failed $$grade"; \
		else echo "check-handoff-sdc: PASS at $$grade ($$period ps), $$runs modes"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "check-handoff-sdc: FAIL at$$failed"; exit 1; fi; \
	echo "check-handoff-sdc: PASS at $(VIEW_GRADES)"

# Show the check failing on hand-off constraints that give the chip 50 ps more of the ingress cycle
handoff-sdc-refuses-budget: handoff-sdc-layout
	@$(call handoff_grade_loop,$(HANDOFF_REFUSAL_GRADES)) \
		work=$(HANDOFF_CASES)/handoff_sdc/$$grade; mkdir -p $$work; \
		sed -f tests/cases/handoff_sdc_budget.sed $(HANDOFF_DIR)/scg_$${prefix}func.sdc > $$work/scg_func.sdc; \
		if cmp -s $(HANDOFF_DIR)/scg_$${prefix}func.sdc $$work/scg_func.sdc; then \
			echo "handoff-sdc-refuses-budget: FAIL at $$grade, no budget was changed"; exit 1; fi; \
		echo "handoff-sdc-refuses-budget: $$grade ($$period ps) func constraints with the ingress inputs' budget at 450 ps, which must fail"; \
		$(call handoff_refusal,handoff-sdc-refuses-budget,$$grade,\
			SCG_CLK_PERIOD=$$period HANDOFF_ROLE=handoff HANDOFF_GRADE=$$grade HANDOFF_MODE=func \
			HANDOFF_SDC=$$work/scg_func.sdc $(HANDOFF_SDC_RUN),$$work/check.log,4,\
			grep -q '^FAIL .*setup.*off the layout' $$work/check.log,\
			PASS at $$grade$(comma) the changed budget was found,a slack off the layout's); \
	done

# Abstract against the pin order and the routed layout
check-abstract: $(HANDOFF_DIR)/scg.lef $(FLOW_BUILD)/6_final.def
	@mkdir -p $(HANDOFF_WORK)
	tclsh scripts/check_abstract.tcl $(HANDOFF_DIR)/scg.lef $(FLOW_PIN_ORDER) $(FLOW_BUILD)/6_final.def 2>&1 \
		| tee $(HANDOFF_WORK)/check_abstract.log

# Show the check failing on an abstract with one pin moved and on one with a blockage in the quarter
abstract-refuses-bad: $(HANDOFF_DIR)/scg.lef $(FLOW_BUILD)/6_final.def
	@mkdir -p $(HANDOFF_CASES)/abstract
	@for case in pin_moved:'is not past' blockage_in_quarter:"reaches into the neighbouring block's quarter"; do \
		name=$${case%%:*}; message=$${case#*:}; work=$(HANDOFF_CASES)/abstract/$$name; \
		sed -f tests/cases/abstract_$$name.sed $(HANDOFF_DIR)/scg.lef > $$work.lef; \
		if cmp -s $(HANDOFF_DIR)/scg.lef $$work.lef; then echo "abstract-refuses-bad: FAIL, $$name changed nothing"; exit 1; fi; \
		echo "abstract-refuses-bad: $$name, which must fail"; \
		$(call handoff_refusal,abstract-refuses-bad,,\
			tclsh scripts/check_abstract.tcl $$work.lef $(FLOW_PIN_ORDER) $(FLOW_BUILD)/6_final.def,$$work.log,3,\
			grep -q "^FAIL .*$$message" $$work.log,\
			$$name refused,'$$message'); \
	done
	@echo "abstract-refuses-bad: PASS, both bad abstracts were refused"
