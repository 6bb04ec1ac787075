# ============================================================================
# mutant_equiv.mk : proofs that drawn mutants change no port
# ============================================================================

BUILD ?= build

MUTANT_EQUIV_DIR       := $(BUILD)/mutant_equiv
MUTANT_EQUIV_CASES     := tests/cases/mutants
MUTANT_EQUIV_TIMEOUT_S := 1800

# ----------------------------------------------------------------------------
# division_pending stuck at 1 in dds_phase_accumulator
# ----------------------------------------------------------------------------
# sed makes the mutant from the RTL. sby proves by k-induction on z3, with
# scan_en at 0, that wherever the mutant's division_ready is high and the
# original's is low, the original's quotient and remainder already equal the
# division result that the mutant takes. The kit's clock gate cell gets a
# latch model, so the profile registers keep their gated clock.
mutant_equiv_pending_sv := $(MUTANT_EQUIV_CASES)/clock_gate_cell.sv $(MUTANT_EQUIV_CASES)/phase_accumulator_hold.sv \
                           rtl/common/dds_clock_gate.sv rtl/channel/dds_prefix_adder.sv \
                           rtl/channel/dds_carry_save_tree.sv rtl/channel/dds_restoring_division.sv \
                           rtl/channel/dds_phase_accumulator.sv
mutant_equiv_pending_all := $(notdir $(mutant_equiv_pending_sv)) dds_phase_accumulator_mutant.sv

# $(call mutant_equiv_hold,NAME): proves the hold of the mutant that
# tests/cases/mutants/NAME.sed makes, in MUTANT_EQUIV_DIR/NAME, and leaves
# PASS or FAIL in its file verdict
define mutant_equiv_hold
	@rm -rf $(MUTANT_EQUIV_DIR)/$(1)
	@mkdir -p $(MUTANT_EQUIV_DIR)/$(1)
	@sed -f $(MUTANT_EQUIV_CASES)/$(1).sed rtl/channel/dds_phase_accumulator.sv \
	    | sed 's/^module dds_phase_accumulator /module dds_phase_accumulator_mutant /' \
	    > $(MUTANT_EQUIV_DIR)/$(1)/dds_phase_accumulator_mutant.sv
	@cp $(mutant_equiv_pending_sv) $(MUTANT_EQUIV_CASES)/clock_toggles.v $(MUTANT_EQUIV_DIR)/$(1)/
	@printf '%s\n' '[options]' 'mode prove' 'depth 8' 'multiclock on' '' \
	    '[engines]' 'smtbmc z3' '' \
	    '[script]' \
	    'read_slang --top phase_accumulator_hold $(mutant_equiv_pending_all)' \
	    'read_verilog -formal -overwrite clock_toggles.v' \
	    'prep -top phase_accumulator_hold' '' \
	    '[files]' $(mutant_equiv_pending_all) clock_toggles.v > $(MUTANT_EQUIV_DIR)/$(1)/proof.sby
	@echo "$(1): sby on z3 (log in $(MUTANT_EQUIV_DIR)/$(1)/proof.out)"
	@cd $(MUTANT_EQUIV_DIR)/$(1) && timeout $(MUTANT_EQUIV_TIMEOUT_S) sby -f proof.sby > proof.out 2>&1 || true
	@if grep -q 'DONE (PASS' $(MUTANT_EQUIV_DIR)/$(1)/proof.out; then echo PASS; else echo FAIL; fi \
	    > $(MUTANT_EQUIV_DIR)/$(1)/verdict
endef

.PHONY: mutant-equiv mutant-equiv-division_pending test-mutant-equiv
mutant-equiv: mutant-equiv-division_pending

mutant-equiv-division_pending:
	$(call mutant_equiv_hold,division_pending)
	@if [ "$$(cat $(MUTANT_EQUIV_DIR)/division_pending/verdict)" = PASS ]; then \
	    echo "mutant-equiv-division_pending: proved, so the mutant changes no port"; \
	else \
	    tail -n 5 $(MUTANT_EQUIV_DIR)/division_pending/proof.out; echo "mutant-equiv-division_pending: FAILED"; exit 1; \
	fi

# A mutant that takes its quotient before the division is done must fail
# the same proof.
test-mutant-equiv:
	$(call mutant_equiv_hold,division_ready_early)
	@if [ "$$(cat $(MUTANT_EQUIV_DIR)/division_ready_early/verdict)" = FAIL ] \
	    && grep -q 'counterexample' $(MUTANT_EQUIV_DIR)/division_ready_early/proof.out; then \
	    echo "test-mutant-equiv: ok: the early quotient fails the proof"; \
	else \
	    tail -n 5 $(MUTANT_EQUIV_DIR)/division_ready_early/proof.out; echo "test-mutant-equiv: WRONG: the early quotient passed"; exit 1; \
	fi
