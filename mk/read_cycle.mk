# Read cycle of the macros at both speed grades

READ_CYCLE_CASE := $(FLOW_BUILD)/cases/read_cycle
READ_CYCLE_GRADES := $(foreach grade,$(VIEW_LAYOUT_GRADE) $(filter-out $(VIEW_LAYOUT_GRADE),$(VIEW_GRADES)),$(grade):$(VIEW_GRADE_PERIOD_$(grade)))

.PHONY: check-read-cycle read-cycle-refuses-slow-read

check-read-cycle read-cycle-refuses-slow-read: FLOW_CHECK_STAGE := $(ROUTED_CHECK_STAGE)

# Check each grade in a run of its own, since the constraints read the period
# from the environment. A run passes only on its own PASS line.
check-read-cycle:
	@failed=""; for entry in $(READ_CYCLE_GRADES); do \
		grade=$${entry%%:*}; period=$${entry#*:}; \
		log=$(FLOW_BUILD)/check_read_cycle_$(FLOW_CHECK_STAGE)_$$grade.log; \
		echo "check-read-cycle: $$grade at $$period ps on $(FLOW_CHECK_STAGE)"; status=0; \
		SCG_CLK_PERIOD=$$period FLOW_CHECK_STAGE=$(FLOW_CHECK_STAGE) $(PNR) scripts/check_read_cycle.tcl 2>&1 \
			| tee $$log || status=$$?; \
		if [ $$status -ne 0 ] || ! grep -q "^check_read_cycle: PASS at $$period ps" $$log; then \
			failed="$$failed $$grade"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "check-read-cycle: FAIL at$$failed"; exit 1; fi; \
	echo "check-read-cycle: PASS at $(VIEW_LAYOUT_GRADE) $(filter-out $(VIEW_LAYOUT_GRADE),$(VIEW_GRADES))"

# Show the check failing on the stage with three delay cells put after one
# read data output of one macro, in memory only, at the layout's grade. Every
# other macro must pass.
read-cycle-refuses-slow-read:
	@echo "read-cycle-refuses-slow-read: delaying one macro's read data in $(FLOW_CHECK_STAGE), which must fail"
	@mkdir -p $(READ_CYCLE_CASE)
	@log=$(READ_CYCLE_CASE)/read_cycle_slow_read_$(FLOW_CHECK_STAGE).log; status=0; \
	FLOW_CHECK_STAGE=$(FLOW_CHECK_STAGE) $(PNR) tests/cases/read_cycle_slow_read.tcl > $$log 2>&1 || status=$$?; \
	grep '^read_cycle_slow_read:\|^FAIL\|^PASS\|^check_read_cycle: \(PASS\|FAIL\)' $$log || true; \
	macro=$$(sed -n 's/^read_cycle_slow_read: .* cells after .*, \(bank [0-9] half [0-9]\)$$/\1/p' $$log); \
	macros=$$(grep -c '^check_read_cycle: bank [0-9] half [0-9],' $$log || true); \
	if [ $$status -eq 1 ] && [ -n "$$macro" ] && grep -q "^FAIL $$macro: read slack -[0-9.]* ps at SS" $$log \
		&& [ -z "$$(grep '^FAIL' $$log | grep -v "^FAIL $$macro: ")" ] && ! grep -q "^PASS $$macro:" $$log \
		&& [ "$$(grep -c '^PASS bank' $$log)" -eq $$((macros - 1)) ] && grep -q '^check_read_cycle: FAIL' $$log; then \
		echo "read-cycle-refuses-slow-read: PASS, the check found the slow read at $$macro alone"; \
	else \
		echo "read-cycle-refuses-slow-read: FAIL, exit $$status without the read fault at that macro alone"; exit 1; \
	fi
