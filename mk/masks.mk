# Mask comparison of two layouts

MASK_OLD ?= $(BUILD)/flow/6_final.gds
MASK_NEW ?= $(BUILD)/eco/flow/6_final.gds
MASK_DIR ?= $(BUILD)/masks
MASK_CASES := $(MASK_DIR)/cases
MASK_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Stop a comparison that runs longer than this, in seconds, and kill it
# 30 s later, since the layout tool can go on after the first signal
MASK_TIMEOUT ?= 1800
MASK_RUN = timeout -k 30 $(MASK_TIMEOUT) $(KLAYOUT) -zz -r scripts/mask_diff.py -rd threads=$(THREADS)

# Copy a layout with one box added to its top cell, over the macro, where the
# block has no shapes of its own. Arguments: source, copy, layer, datatype,
# box corners in microns.
MASK_ADD_BOX = $(MASK_PYTHON) -c 'import sys, klayout.db as db; \
	source, copy, layer, datatype = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4]); \
	layout = db.Layout(); layout.read(source); top = layout.top_cell(); \
	box = db.DBox(*[float(value) for value in sys.argv[5:9]]); \
	top.shapes(layout.layer(layer, datatype)).insert(box); layout.write(copy); \
	print("mask-case: added %s on %d/%d to %s in %s" % (box, layer, datatype, top.name, copy))'

# The layouts are not prerequisites, since their rules would start the flow.
# The comparison stops on a missing layout.
.PHONY: mask-diff mask-diff-refuses-base mask-diff-metal-case

# Compare the masks of the new layout with those of the old
mask-diff:
	@mkdir -p $(MASK_DIR)
	@rm -f $(MASK_DIR)/mask_diff.txt
	$(MASK_RUN) -rd old=$(MASK_OLD) -rd new=$(MASK_NEW) -rd report=$(MASK_DIR)/mask_diff.txt

# Show the comparison refusing a copy of the old layout with one gate box added
mask-diff-refuses-base:
	@echo "mask-diff-refuses-base: a copy of $(MASK_OLD) with one Gate (7/0) box, which must fail"
	@mkdir -p $(MASK_CASES)
	@rm -f $(MASK_CASES)/gate_added.*
	$(MASK_ADD_BOX) $(MASK_OLD) $(MASK_CASES)/gate_added.gds 7 0 150 150 150.02 150.1
	@status=0; $(MASK_RUN) -rd old=$(MASK_OLD) -rd new=$(MASK_CASES)/gate_added.gds \
		-rd report=$(MASK_CASES)/gate_added.txt 2>&1 | tee $(MASK_CASES)/gate_added.log || status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^mask-diff: FAIL, base layer Gate (7/0) differs' $(MASK_CASES)/gate_added.log \
		&& grep -q '^mask-diff: changed masks: Gate$$' $(MASK_CASES)/gate_added.log; then \
		echo "mask-diff-refuses-base: PASS, the comparison stopped on the added Gate box"; \
	else \
		echo "mask-diff-refuses-base: FAIL, exit $$status without the Gate layer named"; exit 1; \
	fi

# Show the comparison accepting a copy of the old layout with one M2 box added
mask-diff-metal-case:
	@echo "mask-diff-metal-case: a copy of $(MASK_OLD) with one M2 (20/0) box, which must pass and list M2"
	@mkdir -p $(MASK_CASES)
	@rm -f $(MASK_CASES)/m2_added.*
	$(MASK_ADD_BOX) $(MASK_OLD) $(MASK_CASES)/m2_added.gds 20 0 150 150 150.018 151
	@status=0; $(MASK_RUN) -rd old=$(MASK_OLD) -rd new=$(MASK_CASES)/m2_added.gds \
		-rd report=$(MASK_CASES)/m2_added.txt 2>&1 | tee $(MASK_CASES)/m2_added.log || status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^mask-diff: M2  *20/0  *metal  *differs ' $(MASK_CASES)/m2_added.log \
		&& [ "$$(grep -c ' differs ' $(MASK_CASES)/m2_added.log)" -eq 1 ] \
		&& grep -q '^mask-diff: changed masks: M2$$' $(MASK_CASES)/m2_added.log; then \
		echo "mask-diff-metal-case: PASS, the comparison passed and listed M2 alone"; \
	else \
		echo "mask-diff-metal-case: FAIL, exit $$status without M2 listed alone"; exit 1; \
	fi
