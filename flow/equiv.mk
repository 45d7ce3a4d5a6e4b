# ------------------------------------------------------------------------------
# equiv.mk : proofs that surviving mutants leave the outputs unchanged
# ------------------------------------------------------------------------------

EQUIV_DIR   ?= build/equiv
EQUIV_STEPS ?= 4
EQUIV_CASES := tests/cases/mutants

CTRL_PAIR_MODULES := lcu_pkg.sv lcu_ctrl.sv lcu_recorder.sv

.PHONY: equiv-mutants equiv-mutants-bad

# $(call equiv_run,CASE,WRAPPER,TOP,MODULES) proves the patched copy equal to
# the RTL at the wrapper's outputs and leaves the log in EQUIV_DIR
define equiv_run
@rm -rf $(EQUIV_DIR)/$(1)
@mkdir -p $(EQUIV_DIR)/$(1)
@cp -r rtl $(EQUIV_DIR)/$(1)/
patch --batch --forward --no-backup-if-mismatch --quiet -p0 -d $(EQUIV_DIR)/$(1) -i $(CURDIR)/$(EQUIV_CASES)/$(1).patch
EQUIV_TOP=$(3) EQUIV_WRAPPER=$(2) EQUIV_MODULES="$(4)" EQUIV_GOLD=rtl EQUIV_GATE=$(EQUIV_DIR)/$(1)/rtl \
  EQUIV_STEPS=$(EQUIV_STEPS) timeout 600 yosys -q -l $(EQUIV_DIR)/$(1).log -c flow/equiv/mutant_equiv.tcl
endef

equiv-mutants:
	$(call equiv_run,first_mismatch_flag,flow/equiv/lcu_ctrl_pair.sv,lcu_ctrl_pair,$(CTRL_PAIR_MODULES))
	@grep -q "Induction step proven: SUCCESS" $(EQUIV_DIR)/first_mismatch_flag.log
	@echo "equiv-mutants: first_mismatch_flag proved equal at the outputs of lcu_ctrl_pair"

# Only a counterexample from the base case counts as the expected failure. A
# crash or an induction that merely runs out of steps does not.
equiv-mutants-bad:
	@status=0; $(MAKE) --no-print-directory equiv-mutant-log-dbe-lost || status=$$?; \
	  test $$status -ne 0 || { echo "equiv-mutants-bad: log_dbe_lost was proved equal"; exit 1; }
	@grep -q "model found for base case: FAIL" $(EQUIV_DIR)/log_dbe_lost.log \
	  || { echo "equiv-mutants-bad: log_dbe_lost gave no counterexample"; exit 1; }
	@echo "equiv-mutants-bad: log_dbe_lost fails with a counterexample, as expected"

.PHONY: equiv-mutant-log-dbe-lost

equiv-mutant-log-dbe-lost:
	$(call equiv_run,log_dbe_lost,flow/equiv/lcu_ctrl_pair.sv,lcu_ctrl_pair,$(CTRL_PAIR_MODULES))
