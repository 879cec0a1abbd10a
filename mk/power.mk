# Workload power by group

POWER_SIGNOFF ?= $(BUILD)/signoff/scg
POWER_HOLD_TABLE ?= $(HOLD_TABLE)
POWER_DIR ?= $(BUILD)/power
POWER_CASES := $(POWER_DIR)/cases

.PHONY: power-groups power-groups-refuses

# Split the sign-off's workload power into macros, clock, registers and logic
# by unit, repair and hold cells, and leakage by threshold flavour
power-groups:
	python3 scripts/power_groups.py $(POWER_SIGNOFF) $(POWER_HOLD_TABLE) $(POWER_DIR)

# Show the split failing on a copy of the sign-off folder in which one
# inverter has become the withdrawn macro, which has no view, and on a hold
# cell table that lacks one hold cell
power-groups-refuses:
	@echo "power-groups-refuses: one inverter of $(POWER_SIGNOFF) becomes fakeram7_256x256, which must fail"
	@rm -rf $(POWER_CASES)/unknown_cell
	@mkdir -p $(POWER_CASES)/unknown_cell/power $(POWER_CASES)/unknown_cell/activity
	ln -s $(abspath $(POWER_SIGNOFF))/report.json $(POWER_CASES)/unknown_cell/report.json
	ln -s $(abspath $(POWER_SIGNOFF))/activity/activity.tcl $(POWER_CASES)/unknown_cell/activity/activity.tcl
	ln -s $(abspath $(POWER_SIGNOFF))/power/macro0.lib $(POWER_CASES)/unknown_cell/power/macro0.lib
	ln -s $(abspath $(POWER_SIGNOFF))/power/clocks.log $(POWER_CASES)/unknown_cell/power/clocks.log
	sed '0,/\tINVx1_ASAP7_75t_R\t/s//\tfakeram7_256x256\t/' $(POWER_SIGNOFF)/power/instances.tsv \
		> $(POWER_CASES)/unknown_cell/power/instances.tsv
	@test "$$(diff $(POWER_SIGNOFF)/power/instances.tsv $(POWER_CASES)/unknown_cell/power/instances.tsv | grep -c '^<')" -eq 1
	@instance=$$(grep -m 1 -P '\tfakeram7_256x256\t' $(POWER_CASES)/unknown_cell/power/instances.tsv | cut -f 1); \
	log=$(POWER_CASES)/unknown_cell.log; status=0; \
	python3 scripts/power_groups.py $(POWER_CASES)/unknown_cell $(POWER_HOLD_TABLE) $(POWER_CASES)/unknown_cell/out \
		> $$log 2>&1 || status=$$?; \
	cat $$log; \
	if [ $$status -eq 1 ] && grep -qF "power_groups: FAIL, $$instance is a fakeram7_256x256" $$log \
		&& [ ! -e $(POWER_CASES)/unknown_cell/out/power_groups.rst ]; then \
		echo "power-groups-refuses: PASS, the split refused $$instance as a fakeram7_256x256"; \
	else \
		echo "power-groups-refuses: FAIL, exit $$status without refusing $$instance"; exit 1; \
	fi
	@echo "power-groups-refuses: the last hold cell of $(POWER_HOLD_TABLE) left out, which must fail"
	sed '$$d' $(POWER_HOLD_TABLE) > $(POWER_CASES)/hold_cell_missing.tsv
	@instance=$$(tail -n 1 $(POWER_HOLD_TABLE) | cut -f 1); \
	log=$(POWER_CASES)/hold_cell_missing.log; status=0; \
	python3 scripts/power_groups.py $(POWER_SIGNOFF) $(POWER_CASES)/hold_cell_missing.tsv $(POWER_CASES)/hold_cell_missing \
		> $$log 2>&1 || status=$$?; \
	cat $$log; \
	if [ $$status -eq 1 ] && [ -n "$$instance" ] && grep -q "^power_groups: FAIL, $$instance (.*) is a hold cell missing" $$log; then \
		echo "power-groups-refuses: PASS, the split refused $$instance, which the hold cell table lacks"; \
	else \
		echo "power-groups-refuses: FAIL, exit $$status without refusing $$instance"; exit 1; \
	fi

.PHONY: gating-share gating-share-refuses

# Share of the synthesized registers that a clock gate drives
gating-share: $(SYNTH_DIR)/scg.v
	python3 scripts/gating_share.py $(SYNTH_DIR)/scg.v

# Show the count failing on a netlist that holds no register
gating-share-refuses:
	@echo "gating-share-refuses: tests/cases/slvt_heavy.v holds no register, which must fail"
	@mkdir -p $(POWER_DIR)
	@status=0; python3 scripts/gating_share.py tests/cases/slvt_heavy.v > $(POWER_DIR)/gating_refusal.log 2>&1 \
		|| status=$$?; cat $(POWER_DIR)/gating_refusal.log; \
	if [ $$status -eq 1 ] && grep -q '^gating_share: FAIL, .* holds no register' $(POWER_DIR)/gating_refusal.log; then \
		echo "gating-share-refuses: PASS, the netlist without registers was refused"; \
	else \
		echo "gating-share-refuses: FAIL, exit $$status without the expected refusal"; exit 1; \
	fi
