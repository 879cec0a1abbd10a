# Clock skew and insertion at the port registers

PORT_CLOCK_CASE := $(FLOW_BUILD)/cases/port_clock_skew

.PHONY: check-port-clocks port-clocks-refuses-skew macro-clocks-refuses-late

check-port-clocks port-clocks-refuses-skew macro-clocks-refuses-late: FLOW_CHECK_STAGE := $(ROUTED_CHECK_STAGE)

check-port-clocks:
	FLOW_CHECK_STAGE=$(FLOW_CHECK_STAGE) $(PNR) scripts/check_port_clocks.tcl 2>&1 \
		| tee $(FLOW_BUILD)/check_port_clocks_$(FLOW_CHECK_STAGE).log

# Show the check failing on the stage with two delay cells put in front of
# the clock pin of one ingress register, in memory only
port-clocks-refuses-skew:
	@echo "port-clocks-refuses-skew: delaying one ingress register's clock in $(FLOW_CHECK_STAGE), which must fail"
	@mkdir -p $(PORT_CLOCK_CASE)
	@log=$(PORT_CLOCK_CASE)/check_port_clocks_$(FLOW_CHECK_STAGE).log; status=0; \
	FLOW_CHECK_STAGE=$(FLOW_CHECK_STAGE) $(PNR) tests/cases/port_clock_skew.tcl > $$log 2>&1 || status=$$?; \
	grep '^port_clock_skew:\|^FAIL\|^PASS\|^check_port_clocks: \(PASS\|FAIL\)' $$log || true; \
	register=$$(sed -n 's/^port_clock_skew: .* cells before //p' $$log); \
	if [ $$status -eq 1 ] && [ -n "$$register" ] && grep '^FAIL ingress slow: spread' $$log | grep -qF "to $$register (" \
		&& grep -q '^check_port_clocks: FAIL' $$log; then \
		echo "port-clocks-refuses-skew: PASS, the check found the ingress spread at $$register"; \
	else \
		echo "port-clocks-refuses-skew: FAIL, exit $$status without the expected ingress spread fault"; exit 1; \
	fi

# Show the check failing on the stage with three delay cells put in front of
# the clock pin of one macro, in memory only
macro-clocks-refuses-late:
	@echo "macro-clocks-refuses-late: delaying one macro's clock in $(FLOW_CHECK_STAGE), which must fail"
	@mkdir -p $(PORT_CLOCK_CASE)
	@log=$(PORT_CLOCK_CASE)/macro_clock_late_$(FLOW_CHECK_STAGE).log; status=0; \
	FLOW_CHECK_STAGE=$(FLOW_CHECK_STAGE) $(PNR) tests/cases/macro_clock_late.tcl > $$log 2>&1 || status=$$?; \
	grep '^macro_clock_late:\|^FAIL\|^check_port_clocks: \(PASS\|FAIL\)' $$log || true; \
	macro=$$(sed -n 's/^macro_clock_late: .* cells before \(.*\)\/clk$$/\1/p' $$log); \
	if [ $$status -eq 1 ] && [ -n "$$macro" ] && grep -F "FAIL $$macro fast: clock advance" $$log | grep -q "under the floor" \
		&& grep -q '^check_port_clocks: FAIL' $$log; then \
		echo "macro-clocks-refuses-late: PASS, the check found the late clock at $$macro"; \
	else \
		echo "macro-clocks-refuses-late: FAIL, exit $$status without the expected advance fault"; exit 1; \
	fi
