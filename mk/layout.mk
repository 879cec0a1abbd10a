# Clock tree, routing, finishing, GDS and hand-off views

LAYOUT_COMMON := flow/layout_common.tcl
LAYOUT_VIEWS := $(BUILD)/handoff
KLAYOUT ?= klayout

.PHONY: cts cts-repair global-route detail-route eco finish gds views layout final-picture gds-refuses-missing-cell \
	setup-endpoints

cts: $(FLOW_BUILD)/7_1_cts.odb
cts-repair: $(FLOW_BUILD)/7_2_cts_repair.odb
global-route: $(FLOW_BUILD)/8_1_global_route.odb
detail-route: $(FLOW_BUILD)/8_2_detail_route.odb
eco: $(FLOW_BUILD)/8_3_eco.odb
finish: $(FLOW_BUILD)/6_final.odb
gds: $(FLOW_BUILD)/6_final.gds
layout: finish gds views final-picture

# Each stage is redone when its scripts change in content, or when the stage before it is redone.
# A stage that fails removes its database, which some stages write before their last reports.
$(FLOW_BUILD)/7_1_cts.stamp: FLOW_STAGE_INPUTS = $(LAYOUT_COMMON) flow/cts.tcl
$(FLOW_BUILD)/7_1_cts.odb: $(FLOW_BUILD)/7_1_cts.stamp $(FLOW_BUILD)/6_detail_place.odb
	$(PNR) flow/cts.tcl 2>&1 | tee $(FLOW_BUILD)/7_1_cts.log || { rm -f $@; exit 1; }

$(FLOW_BUILD)/7_2_cts_repair.stamp: FLOW_STAGE_INPUTS = $(LAYOUT_COMMON) flow/cts_repair.tcl flow/scan_reorder.tcl
$(FLOW_BUILD)/7_2_cts_repair.odb: $(FLOW_BUILD)/7_2_cts_repair.stamp $(FLOW_BUILD)/7_1_cts.odb
	$(PNR) flow/cts_repair.tcl 2>&1 | tee $(FLOW_BUILD)/7_2_cts_repair.log || { rm -f $@; exit 1; }

$(FLOW_BUILD)/8_1_global_route.stamp: FLOW_STAGE_INPUTS = $(LAYOUT_COMMON) flow/global_route.tcl
$(FLOW_BUILD)/8_1_global_route.odb: $(FLOW_BUILD)/8_1_global_route.stamp $(FLOW_BUILD)/7_2_cts_repair.odb
	$(PNR) flow/global_route.tcl 2>&1 | tee $(FLOW_BUILD)/8_1_global_route.log || { rm -f $@; exit 1; }

$(FLOW_BUILD)/8_2_detail_route.stamp: FLOW_STAGE_INPUTS = $(LAYOUT_COMMON) flow/route.tcl
$(FLOW_BUILD)/8_2_detail_route.odb: $(FLOW_BUILD)/8_2_detail_route.stamp $(FLOW_BUILD)/8_1_global_route.odb
	$(PNR) flow/route.tcl 2>&1 | tee $(FLOW_BUILD)/8_2_detail_route.log || { rm -f $@; exit 1; }

# The engineering change takes two sessions: the threshold swap at the flow's
# two corners, then the hold repair timed at sign-off's three
$(FLOW_BUILD)/8_3_eco.stamp: FLOW_STAGE_INPUTS = $(LAYOUT_COMMON) flow/eco.tcl flow/eco_hold.tcl
$(FLOW_BUILD)/8_3_eco.odb: $(FLOW_BUILD)/8_3_eco.stamp $(FLOW_BUILD)/8_2_detail_route.odb
	$(PNR) flow/eco.tcl 2>&1 | tee $(FLOW_BUILD)/8_3_eco_swap.log || { rm -f $@; exit 1; }
	$(PNR) flow/eco_hold.tcl 2>&1 | tee $(FLOW_BUILD)/8_3_eco.log || { rm -f $@; exit 1; }

$(FLOW_BUILD)/6_final.stamp: FLOW_STAGE_INPUTS = $(LAYOUT_COMMON) flow/finish.tcl
$(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v &: $(FLOW_BUILD)/6_final.stamp $(FLOW_BUILD)/8_3_eco.odb
	$(PNR) flow/finish.tcl 2>&1 | tee $(FLOW_BUILD)/6_final.log \
		|| { rm -f $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v; exit 1; }

# GDS: the routed DEF merged with the kit's cell layouts
$(FLOW_BUILD)/6_final.gds.stamp: FLOW_STAGE_INPUTS = flow/gds.py $(FLOW_TECH)
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.gds.stamp $(FLOW_BUILD)/6_final.def
	$(KLAYOUT) -zz -r flow/gds.py -rd tech=$(FLOW_TECH) -rd def_file=$(FLOW_BUILD)/6_final.def -rd gds_file=$@ \
		2>&1 | tee $(FLOW_BUILD)/6_final_gds.log || { rm -f $@; exit 1; }

# Show the GDS merge refusing a placed cell that has no layout, with the RVT cell layouts left out
GDS_CASE := $(FLOW_BUILD)/cases/gds_missing_cell
gds-refuses-missing-cell: $(FLOW_BUILD)/6_final.def
	@echo "gds-refuses-missing-cell: merging without the RVT cell layouts, which must fail"
	@mkdir -p $(GDS_CASE)
	sed 's#[^ {]*asap7sc7p5t_28_R_[0-9a-z]*[.]gds##' $(FLOW_TECH) > $(GDS_CASE)/tech.tcl
	@status=0; $(KLAYOUT) -zz -r flow/gds.py -rd tech=$(GDS_CASE)/tech.tcl -rd def_file=$(FLOW_BUILD)/6_final.def \
		-rd gds_file=$(GDS_CASE)/scg.gds > $(GDS_CASE)/gds.log 2>&1 || status=$$?; \
	grep '^gds: cells without' $(GDS_CASE)/gds.log | cut -c1-120; \
	if [ $$status -ne 0 ] && grep -q '^gds: cells without a layout: .*_ASAP7_75t_R' $(GDS_CASE)/gds.log; then \
		echo "gds-refuses-missing-cell: PASS, the merge stopped on the cells without a layout"; \
	else \
		echo "gds-refuses-missing-cell: FAIL, exit $$status without the expected refusal"; exit 1; \
	fi

# Hand-off views: a timing model of each mode at each corner, each in a session of
# its own from constraints without the driving cells, the parasitics of each
# extraction corner, each mode's constraints of each speed grade evaluated on
# the routed layout, the abstract and the netlist
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_WORK := $(LAYOUT_VIEWS)/work
VIEW_INPUTS := $(FLOW_BUILD)/6_final.odb flow/views.tcl $(FLOW_COMMON) $(SIGNOFF_SDC)
VIEW_RUN = FLOW_VIEW_DIR=$(LAYOUT_VIEWS) $(PNR) flow/views.tcl

# Speed grades cut from the one layout: clk's period in ps and the prefix of the
# grade's constraint files. The 1.0 GHz grade keeps the names without a prefix.
VIEW_GRADES := 1g0 1g1
VIEW_GRADE_PERIOD_1g0 := 1000
VIEW_GRADE_PREFIX_1g0 :=
VIEW_GRADE_PERIOD_1g1 := $(LAYOUT_CLK_PERIOD)
VIEW_GRADE_PREFIX_1g1 := 1g1_

# Grade the layout closes at
VIEW_LAYOUT_GRADE := 1g1

$(VIEW_WORK)/scg_%_undriven.sdc: constraints/scg_%.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell /d' $< > $@

# Write the timing models once, at the layout's grade. They hold the block's
# arcs and checks, which the clock period does not change, so both grades
# share them.
define view_model_rule
$(LAYOUT_VIEWS)/scg_$(1)_%.lib: $(VIEW_WORK)/scg_$(1)_undriven.sdc $(VIEW_INPUTS)
	SCG_CLK_PERIOD=$(VIEW_GRADE_PERIOD_$(VIEW_LAYOUT_GRADE)) FLOW_VIEW=model FLOW_VIEW_MODE=$(1) FLOW_VIEW_CORNER=$$* \
		FLOW_SDC=$$< $(VIEW_RUN) 2>&1 | tee $(VIEW_WORK)/scg_$(1)_$$*.log || { rm -f $$@; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call view_model_rule,$(mode))))

$(LAYOUT_VIEWS)/scg_%.spef: $(VIEW_INPUTS)
	@mkdir -p $(VIEW_WORK)
	FLOW_VIEW=spef FLOW_VIEW_CORNER=$* $(VIEW_RUN) 2>&1 | tee $(VIEW_WORK)/scg_$*_spef.log || { rm -f $@; exit 1; }

# Write each mode's constraints at each grade's period
define view_sdc_rule
$(LAYOUT_VIEWS)/scg_$(VIEW_GRADE_PREFIX_$(1))$(2).sdc: constraints/scg_$(2).sdc $(VIEW_INPUTS)
	@mkdir -p $(VIEW_WORK)
	SCG_CLK_PERIOD=$(VIEW_GRADE_PERIOD_$(1)) FLOW_VIEW=sdc FLOW_VIEW_MODE=$(2) FLOW_VIEW_FILE=$$@ FLOW_SDC=$$< $(VIEW_RUN) 2>&1 \
		| tee $(VIEW_WORK)/scg_$(1)_$(2)_sdc.log || { rm -f $$@; exit 1; }
endef
$(foreach grade,$(VIEW_GRADES),$(foreach mode,$(VIEW_MODES),$(eval $(call view_sdc_rule,$(grade),$(mode)))))

$(LAYOUT_VIEWS)/scg.lef: $(VIEW_INPUTS)
	@mkdir -p $(VIEW_WORK)
	FLOW_VIEW=abstract $(VIEW_RUN) 2>&1 | tee $(VIEW_WORK)/scg_abstract.log || { rm -f $@; exit 1; }

$(LAYOUT_VIEWS)/scg.v: $(FLOW_BUILD)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

VIEW_FILES := $(LAYOUT_VIEWS)/scg.lef $(LAYOUT_VIEWS)/scg.v \
	$(foreach grade,$(VIEW_GRADES),$(foreach mode,$(VIEW_MODES),$(LAYOUT_VIEWS)/scg_$(VIEW_GRADE_PREFIX_$(grade))$(mode).sdc)) \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(LAYOUT_VIEWS)/scg_$(mode)_$(corner).lib)) \
	$(foreach corner,$(VIEW_CORNERS),$(LAYOUT_VIEWS)/scg_$(corner).spef)
views: $(VIEW_FILES)

# Layout picture of the routed block
final-picture: $(FLOW_BUILD)/6_final.def
	QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -gui flow/final_picture.tcl 2>&1 | tail -3

# Setup endpoints of a routed stage by unit, and its worst paths, at SS
setup-endpoints: FLOW_CHECK_STAGE := $(ROUTED_CHECK_STAGE)
setup-endpoints:
	FLOW_CHECK_STAGE=$(FLOW_CHECK_STAGE) $(PNR) scripts/setup_endpoints.tcl 2>&1 \
		| tee $(FLOW_BUILD)/setup_endpoints_$(FLOW_CHECK_STAGE).log
