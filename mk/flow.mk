# Floorplan, scan and placement stages

FLOW_BUILD ?= $(BUILD)/flow
FLOW_NETLIST ?= $(BUILD)/synth/scg.v
FLOW_SDC ?= constraints/scg_func.sdc
FLOW_TECH ?= $(BUILD)/tech/tech.tcl
FLOW_PIN_ORDER ?= flow/pin_order.txt
export FLOW_BUILD FLOW_NETLIST FLOW_SDC FLOW_TECH FLOW_PIN_ORDER
ifdef FLOW_DIE_SIZE
export FLOW_DIE_SIZE
endif

FLOW_COMMON := flow/settings.tcl flow/common.tcl $(GRADE_FILE)
LAYOUT_VIEWER ?= openroad

.PHONY: floorplan scan-swap global-place scan-stitch place flow-ci check-floorplan \
	flow-cases check-floorplan-cases flow-picture

floorplan: $(FLOW_BUILD)/1_floorplan.odb
scan-swap: $(FLOW_BUILD)/2_scan_swap.odb
global-place: $(FLOW_BUILD)/3_global_place.odb
scan-stitch: $(FLOW_BUILD)/4_scan_stitch.odb
place: $(FLOW_BUILD)/6_detail_place.odb
	$(MAKE) check-floorplan FLOW_CHECK_STAGE=6_detail_place

# Continuous integration: through global placement and the stitch, then the floorplan check
flow-ci: $(FLOW_BUILD)/4_scan_stitch.odb
	$(MAKE) check-floorplan FLOW_CHECK_STAGE=4_scan_stitch

# Each stage is redone when its scripts or inputs change in content, or when the stage before it is redone
$(FLOW_BUILD)/%.stamp: FORCE
	@$(STAMP) $@ $(FLOW_COMMON) $(FLOW_STAGE_INPUTS)

# Synthesis and the technology set-up come first in a clean checkout
$(FLOW_BUILD)/1_floorplan.stamp: $(FLOW_NETLIST) $(FLOW_TECH)

$(FLOW_BUILD)/1_floorplan.stamp: FLOW_STAGE_INPUTS = flow/floorplan.tcl flow/pins.tcl flow/grid.tcl \
	$(FLOW_PIN_ORDER) $(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_TECH)
$(FLOW_BUILD)/1_floorplan.odb: $(FLOW_BUILD)/1_floorplan.stamp $(FLOW_NETLIST) $(FLOW_TECH)
	$(PNR) flow/floorplan.tcl 2>&1 | tee $(FLOW_BUILD)/1_floorplan.log

$(FLOW_BUILD)/2_scan_swap.stamp: FLOW_STAGE_INPUTS = flow/scan_swap.tcl
$(FLOW_BUILD)/2_scan_swap.odb: $(FLOW_BUILD)/2_scan_swap.stamp $(FLOW_BUILD)/1_floorplan.odb
	$(PNR) flow/scan_swap.tcl 2>&1 | tee $(FLOW_BUILD)/2_scan_swap.log

$(FLOW_BUILD)/3_global_place.stamp: FLOW_STAGE_INPUTS = flow/global_place.tcl
$(FLOW_BUILD)/3_global_place.odb: $(FLOW_BUILD)/3_global_place.stamp $(FLOW_BUILD)/2_scan_swap.odb
	$(PNR) flow/global_place.tcl 2>&1 | tee $(FLOW_BUILD)/3_global_place.log

$(FLOW_BUILD)/4_scan_stitch.stamp: FLOW_STAGE_INPUTS = flow/scan_stitch.tcl
$(FLOW_BUILD)/4_scan_stitch.odb: $(FLOW_BUILD)/4_scan_stitch.stamp $(FLOW_BUILD)/3_global_place.odb
	$(PNR) flow/scan_stitch.tcl 2>&1 | tee $(FLOW_BUILD)/4_scan_stitch.log

$(FLOW_BUILD)/5_place.stamp: FLOW_STAGE_INPUTS = flow/place.tcl
$(FLOW_BUILD)/5_place.odb: $(FLOW_BUILD)/5_place.stamp $(FLOW_BUILD)/4_scan_stitch.odb
	$(PNR) flow/place.tcl 2>&1 | tee $(FLOW_BUILD)/5_place.log

$(FLOW_BUILD)/6_detail_place.stamp: FLOW_STAGE_INPUTS = flow/detail_place.tcl flow/spares.tcl
$(FLOW_BUILD)/6_detail_place.odb: $(FLOW_BUILD)/6_detail_place.stamp $(FLOW_BUILD)/5_place.odb
	$(PNR) flow/detail_place.tcl 2>&1 | tee $(FLOW_BUILD)/6_detail_place.log

# Floorplan and scan targets held against the placed design
FLOW_CHECK_STAGE ?= 6_detail_place

# Checks of the routed block take the final stage unless the stage is given on
# the command line or in the environment
ROUTED_CHECK_STAGE = $(if $(filter file,$(origin FLOW_CHECK_STAGE)),6_final,$(FLOW_CHECK_STAGE))
check-floorplan:
	FLOW_CHECK_STAGE=$(FLOW_CHECK_STAGE) $(PNR) scripts/check_floorplan.tcl 2>&1 \
		| tee $(FLOW_BUILD)/check_floorplan_$(FLOW_CHECK_STAGE).log

# Bad inputs that the flow or the floorplan check must refuse, each with its message
FLOW_CASES := $(BUILD)/flow/cases

define flow_refuses
	rm -rf $(FLOW_CASES)/$(1)
	if $(MAKE) --no-print-directory $(FLOW_CASES)/$(1)/1_floorplan.odb FLOW_BUILD=$(FLOW_CASES)/$(1) $(2); then \
		echo "flow-cases: the floorplan took $(1)"; exit 1; fi
	grep -q "$(3)" $(FLOW_CASES)/$(1)/1_floorplan.log
	@echo "flow-cases: $(1) refused"
endef

flow-cases:
	$(call flow_refuses,sdc_unmatched,FLOW_SDC=tests/cases/sdc_unmatched.sdc,gives warnings)
	$(call flow_refuses,sdc_unconstrained,FLOW_SDC=tests/cases/sdc_unconstrained.sdc,unconstrained endpoints)
	$(call flow_refuses,die_too_small,FLOW_DIE_SIZE=175,macros: .*neighbouring block)
	rm -rf $(FLOW_CASES)/egress_south
	$(MAKE) --no-print-directory $(FLOW_CASES)/egress_south/1_floorplan.odb FLOW_BUILD=$(FLOW_CASES)/egress_south \
		FLOW_PIN_ORDER=tests/cases/pin_order_egress_south.txt
	if $(MAKE) --no-print-directory check-floorplan FLOW_BUILD=$(FLOW_CASES)/egress_south FLOW_CHECK_STAGE=1_floorplan; then \
		echo "flow-cases: the floorplan check passed the egress on the south edge"; exit 1; fi
	grep -q "FAIL pins: m_axis_" $(FLOW_CASES)/egress_south/check_floorplan_1_floorplan.log
	@echo "flow-cases: egress_south refused"
	$(MAKE) --no-print-directory check-floorplan-cases

# Layouts changed in memory that the floorplan check must refuse. Each case
# prints its own PASS line only when the check failed as it should.
check-floorplan-cases: $(FLOW_BUILD)/4_scan_stitch.odb $(FLOW_BUILD)/6_detail_place.odb
	@mkdir -p $(FLOW_CASES)
	$(PNR) tests/cases/macro_quarter_turn.tcl 2>&1 | tee $(FLOW_CASES)/macro_quarter_turn.log
	grep -q "^macro_quarter_turn: PASS" $(FLOW_CASES)/macro_quarter_turn.log
	$(PNR) tests/cases/macro_facing.tcl 2>&1 | tee $(FLOW_CASES)/macro_facing.log
	grep -q "^macro_facing: PASS" $(FLOW_CASES)/macro_facing.log
	$(PNR) tests/cases/scan_link_inverter.tcl 2>&1 | tee $(FLOW_CASES)/scan_link_inverter.log
	grep -q "^scan_link_inverter: PASS" $(FLOW_CASES)/scan_link_inverter.log
	$(PNR) tests/cases/utilization_rows_cut.tcl 2>&1 | tee $(FLOW_CASES)/utilization_rows_cut.log
	grep -q "^utilization_rows_cut: PASS" $(FLOW_CASES)/utilization_rows_cut.log

# Layout picture of the detailed placement
flow-picture: $(FLOW_BUILD)/6_detail_place.odb
	QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -gui flow/picture.tcl 2>&1 | tail -3
