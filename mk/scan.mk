# Scan shift simulation

SCAN_NETLIST ?= build/flow/4_scan_stitch.v
SCAN_CHAINS ?= build/flow/scan_chains.txt
SCAN_DIR := build/scan
SCAN_BREAKS := cut cross skip swap ungated

# Take the cell models from the platform of the technology set-up
SCAN_RUN = SCAN_SIM="$(SIM)" SCAN_SIM_OPTIONS="$(SIM_GATE_OPTIONS)" \
	SCAN_CELL_DIR="$$(sed -n 's/^TECH_PLATFORM := //p' $(TECH_DIR)/tech.mk)/verilog/stdcell" \
	SCAN_OWN_CELLS="tb/cells/ICGx2_ASAP7_75t_R.v" SCAN_MACRO_MODELS="model/fakeram_256x128.v" \
	python3 -B tests/scan/run_scan_shift.py

.PHONY: scan-shift scan-shift-refuses-broken

# Shift every chain of the netlist
scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS) $(TECH_DIR)/tech.mk
	$(SCAN_RUN) run $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_DIR)/$(basename $(notdir $(SCAN_NETLIST)))

# Show the shift failing on copies of the netlist with one chain link broken
# or one scan_out gate tied open. A swap of two neighbours keeps the length and
# polarity, so only the stage taps can find it.
scan-shift-refuses-broken: $(SCAN_NETLIST) $(SCAN_CHAINS) $(TECH_DIR)/tech.mk
	@for kind in $(SCAN_BREAKS); do \
		work=$(SCAN_DIR)/broken_$$kind; \
		$(SCAN_RUN) break $$kind $(SCAN_NETLIST) $(SCAN_CHAINS) $$work/scg.v; \
		echo "scan-shift-refuses-broken: $$kind, which must fail"; \
		status=0; \
		$(SCAN_RUN) run $$work/scg.v $(SCAN_CHAINS) $$work > $$work/run.log 2>&1 || status=$$?; \
		grep '^scan-shift: error' $$work/run.log | head -4 || true; \
		grep '^scan-shift: \(FAIL\|chain [0-9]*:\)' $$work/run.log || true; \
		if [ $$status -eq 0 ]; then \
			echo "scan-shift-refuses-broken: FAIL, the $$kind netlist passed"; exit 1; \
		fi; \
		case $$kind in \
			swap) pattern='^scan-shift: error after .* chain [0-9]* stage';; \
			ungated) pattern='^scan-shift: error .* scan_en is 0 and scan_out is';; \
			*) pattern='^scan-shift: error after .* scan_out\[';; \
		esac; \
		if ! grep -q "$$pattern" $$work/run.log || ! grep -q '^scan-shift: FAIL [0-9]* errors' $$work/run.log; then \
			echo "scan-shift-refuses-broken: FAIL, the $$kind netlist failed without the bench finding it"; exit 1; \
		fi; \
		echo "scan-shift-refuses-broken: $$kind refused"; \
	done
	@echo "scan-shift-refuses-broken: PASS, every broken netlist was refused"
