# Proofs and the tile counter bench for the mutants that the main bench leaves

PROOF_DIR ?= build/proofs
PROOF_RUN := bash tests/proofs/run_proof.sh
PROOF_SECONDS ?= 300

# Ingress, popcount, butterfly, packer and word queue, with the gather's part in the proof file
PROOF_CREDIT_CUT := rtl/scg_reset_sync.sv rtl/scg_clock_gate.sv rtl/scg_ingress.sv rtl/scg_popcount.sv \
	rtl/scg_butterfly.sv rtl/scg_packer.sv rtl/scg_word_queue.sv tests/proofs/icg_model.sv \
	tests/proofs/scg_credit_proof.sv

# Popcount and butterfly twice, the second popcount changed
PROOF_VALID_CUT := rtl/scg_reset_sync.sv rtl/scg_clock_gate.sv rtl/scg_popcount.sv rtl/scg_butterfly.sv \
	tests/proofs/icg_model.sv tests/proofs/scg_valid_reset_proof.sv

.PHONY: proofs proofs-refusals proof-credits proof-forecast proof-valid-reset proof-popcount-reset \
	proof-credits-refuses proof-forecast-refuses proof-valid-reset-refuses

proofs: proof-credits proof-forecast proof-valid-reset proof-popcount-reset

proofs-refusals: proof-credits-refuses proof-forecast-refuses proof-valid-reset-refuses

# Mutant 22: the credit sum never reaches 16
proof-credits:
	$(PROOF_RUN) $(PROOF_DIR) scg_credit_proof induction:2 $(PROOF_SECONDS) any $(PROOF_CREDIT_CUT)

# Mutant 31 (33 in release 1.1): the column beat's row-phase forecast never changes s_axis_tready
proof-forecast:
	$(PROOF_RUN) $(PROOF_DIR) scg_forecast_proof induction:2 $(PROOF_SECONDS) any $(PROOF_CREDIT_CUT)

# Mutant 105: the popcount's valid flag following in_valid through the main reset changes no butterfly output
proof-valid-reset:
	@mkdir -p $(PROOF_DIR)/valid_reset
	sed -e '0,/^      out_valid <= 1.b0;$$/s//      out_valid <= in_valid;/' \
		-e 's/^module scg_popcount (/module scg_popcount_mutant (/' rtl/scg_popcount.sv \
		> $(PROOF_DIR)/valid_reset/scg_popcount_mutant.sv
	@test "$$(diff rtl/scg_popcount.sv $(PROOF_DIR)/valid_reset/scg_popcount_mutant.sv | grep -c '^<')" -eq 2
	$(PROOF_RUN) $(PROOF_DIR)/valid_reset scg_valid_reset_proof pdr $(PROOF_SECONDS) zero $(PROOF_VALID_CUT) \
		$(PROOF_DIR)/valid_reset/scg_popcount_mutant.sv

# Mutant 110 of release 1.1: the popcount's whole control reset lost, so that its valid flag, end flag and
# count follow their inputs through the main reset, changes no butterfly output
proof-popcount-reset:
	@mkdir -p $(PROOF_DIR)/popcount_reset
	sed -e '0,/^    if (!rst_n) begin$$/s//    if (1'"'"'b0) begin/' \
		-e 's/^module scg_popcount (/module scg_popcount_mutant (/' rtl/scg_popcount.sv \
		> $(PROOF_DIR)/popcount_reset/scg_popcount_mutant.sv
	@test "$$(diff rtl/scg_popcount.sv $(PROOF_DIR)/popcount_reset/scg_popcount_mutant.sv | grep -c '^<')" -eq 2
	$(PROOF_RUN) $(PROOF_DIR)/popcount_reset scg_valid_reset_proof pdr $(PROOF_SECONDS) zero $(PROOF_VALID_CUT) \
		$(PROOF_DIR)/popcount_reset/scg_popcount_mutant.sv

# Expect a counterexample from a proof run, and fail on a proof or on no answer
# $(1): target name, $(2): what must fail, $(3): proof command
define proof_refusal
	@echo "$(1): $(2), which must fail"
	@status=0; $(3) || status=$$?; \
	if [ $$status -eq 1 ]; then \
		echo "$(1): PASS, the proof found the counterexample"; \
	else \
		echo "$(1): FAIL, exit $$status without a counterexample"; exit 1; \
	fi
endef

# Refusal: a full word queue holds 8 credits, so the credit sum passes 7
proof-credits-refuses:
	$(call proof_refusal,$@,the credit sum claimed never to pass 7,\
		$(PROOF_RUN) $(PROOF_DIR)/refusals scg_credit_refusal induction:30 $(PROOF_SECONDS) any $(PROOF_CREDIT_CUT))

# Refusal: the forecast claim judged also in states that no main reset has led to
proof-forecast-refuses:
	$(call proof_refusal,$@,the forecast claim judged without a main reset,\
		$(PROOF_RUN) $(PROOF_DIR)/refusals scg_forecast_refusal induction:4 $(PROOF_SECONDS) any $(PROOF_CREDIT_CUT))

# Refusal: the popcount's valid flag held through the main reset, which the butterfly's outputs show
proof-valid-reset-refuses:
	@mkdir -p $(PROOF_DIR)/held
	sed -e '0,/^      out_valid <= 1.b0;$$/{//d}' \
		-e 's/^module scg_popcount (/module scg_popcount_mutant (/' rtl/scg_popcount.sv \
		> $(PROOF_DIR)/held/scg_popcount_mutant.sv
	@test "$$(diff rtl/scg_popcount.sv $(PROOF_DIR)/held/scg_popcount_mutant.sv | grep -c '^<')" -eq 2
	$(call proof_refusal,$@,the valid flag held through the main reset,\
		$(PROOF_RUN) $(PROOF_DIR)/held scg_valid_reset_proof pdr $(PROOF_SECONDS) zero $(PROOF_VALID_CUT) \
		$(PROOF_DIR)/held/scg_popcount_mutant.sv)

# Tile counter carry bench, which sign-off runs as an extra bench
BENCH_TILES_DIR ?= $(PROOF_DIR)/tiles
BENCH_TILES_FILES := model/fakeram_256x128.v tb/cells/ICGx2_ASAP7_75t_R.v tests/bench/scg_tiles_tb.sv

.PHONY: bench-tiles bench-tiles-refuses-carry

bench-tiles:
	@mkdir -p $(BENCH_TILES_DIR)
	$(SIM) -y rtl +libext+.sv $(BENCH_TILES_FILES) --top scg_tiles_tb --seed 1 +test=tile_carry \
		2>&1 | tee $(BENCH_TILES_DIR)/rtl.log
	grep -q '^BENCH PASS' $(BENCH_TILES_DIR)/rtl.log

# Refusal: bit 7 of the kept increment of TILES inverted in a copy of the RTL, without the assertion that
# would stop the run first, as sign-off's mutant 104 is
bench-tiles-refuses-carry:
	@mkdir -p $(BENCH_TILES_DIR)/carry
	cp $(RTL_FILES) $(BENCH_TILES_DIR)/carry/
	sed -i -e "s/^      tiles_high_plus <= tiles_high_plus + 16'd1;$$/      tiles_high_plus <= (tiles_high_plus + 16'd1) ^ 16'h0080;/" \
		-e '/^  tiles_plus_kept: assert property/,/);$$/d' $(BENCH_TILES_DIR)/carry/scg_regs.sv
	@test "$$(diff rtl/scg_regs.sv $(BENCH_TILES_DIR)/carry/scg_regs.sv | grep -c '^<')" -eq 3
	@echo "bench-tiles-refuses-carry: TILES increment changed, which must fail"
	@status=0; $(SIM) -y $(BENCH_TILES_DIR)/carry +libext+.sv $(BENCH_TILES_FILES) --top scg_tiles_tb --seed 1 \
		+test=tile_carry > $(BENCH_TILES_DIR)/carry.log 2>&1 || status=$$?; \
	grep -m 3 '^ERROR\|^BENCH' $(BENCH_TILES_DIR)/carry.log || true; \
	if grep -q '^BENCH FAIL' $(BENCH_TILES_DIR)/carry.log && grep -q '^ERROR .*TILES = 0x00820025' $(BENCH_TILES_DIR)/carry.log; then \
		echo "bench-tiles-refuses-carry: PASS, the bench read the wrong count after the second carry"; \
	else \
		echo "bench-tiles-refuses-carry: FAIL, exit $$status without the wrong count reported"; exit 1; \
	fi
