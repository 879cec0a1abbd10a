# Hold cells by class

HOLD_STAGE ?= 6_final
HOLD_CASES := $(FLOW_BUILD)/cases
HOLD_TABLE ?= $(FLOW_BUILD)/hold_cells_$(HOLD_STAGE).tsv

.PHONY: hold-cells hold-cells-refuses

# Count the hold cells of a stage by class, with their area and leakage, and
# write each hold cell's class to a table beside the log
hold-cells:
	HOLD_STAGE=$(HOLD_STAGE) HOLD_CELLS_TABLE=$(HOLD_TABLE) $(PNR) scripts/hold_cells.tcl 2>&1 \
		| tee $(FLOW_BUILD)/hold_cells_$(HOLD_STAGE).log

# Show the count failing on a stage without a database, and on hold cells
# that no hold path passes or that invert
hold-cells-refuses:
	@mkdir -p $(HOLD_CASES)
	@echo "hold-cells-refuses: a stage without a database, which must fail"
	@status=0; HOLD_STAGE=no_such_stage $(PNR) scripts/hold_cells.tcl > $(HOLD_CASES)/hold_cells_missing.log 2>&1 || status=$$?; \
	grep '^hold_cells: FAIL' $(HOLD_CASES)/hold_cells_missing.log || true; \
	if [ $$status -eq 0 ] || ! grep -q '^hold_cells: FAIL, no database' $(HOLD_CASES)/hold_cells_missing.log; then \
		echo "hold-cells-refuses: FAIL, exit $$status without the expected refusal"; exit 1; \
	fi
	HOLD_STAGE=$(HOLD_STAGE) $(PNR) tests/cases/hold_cell_unclassified.tcl 2>&1 | tee $(HOLD_CASES)/hold_cell_unclassified.log
	grep -q "^hold_cell_unclassified: PASS" $(HOLD_CASES)/hold_cell_unclassified.log
	@echo "hold-cells-refuses: PASS, the count refused the missing database and the cells it cannot classify"
