# ------------------------------------------------------------------------------
# equiv.mk : proofs that surviving mutants leave the outputs unchanged
# ------------------------------------------------------------------------------

EQUIV_DIR   ?= build/equiv
EQUIV_STEPS ?= 4
EQUIV_CASES := tests/cases/mutants

CTRL_PAIR_MODULES := lcu_pkg.sv lcu_ctrl.sv lcu_recorder.sv
LDQ_ENV_MODULES   := lcu_pkg.sv lcu_clkgate.sv lcu_ldq.sv
EQUIV_LIBERTY     := $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

.PHONY: equiv-mutants equiv-mutants-bad

# $(call equiv_copy,CASE) copies rtl/ into EQUIV_DIR and applies the case's patch
define equiv_copy
@rm -rf $(EQUIV_DIR)/$(1)
@mkdir -p $(EQUIV_DIR)/$(1)
@cp -r rtl $(EQUIV_DIR)/$(1)/
patch --batch --forward --no-backup-if-mismatch --quiet -p0 -d $(EQUIV_DIR)/$(1) -i $(CURDIR)/$(EQUIV_CASES)/$(1).patch
endef

# $(call equiv_run,CASE,WRAPPER,TOP,MODULES) proves the patched copy equal to
# the RTL at the wrapper's outputs and leaves the log in EQUIV_DIR
define equiv_run
$(call equiv_copy,$(1))
EQUIV_TOP=$(3) EQUIV_WRAPPER=$(2) EQUIV_MODULES="$(4)" EQUIV_GOLD=rtl EQUIV_GATE=$(EQUIV_DIR)/$(1)/rtl \
  EQUIV_STEPS=$(EQUIV_STEPS) timeout 600 yosys -q -l $(EQUIV_DIR)/$(1).log -c flow/equiv/mutant_equiv.tcl
endef

# $(call equiv_sec,CASE,WRAPPER,TOP,MODULES,PARAMETERS) does the same by
# sequential equivalence in ABC (signal correspondence, induction, then PDR),
# for a mutant whose state differs from the RTL's for a while, with the
# wrapper's parameters set as NAME=VALUE. It fails unless ABC reports the
# networks equivalent. ABC runs in EQUIV_DIR, where an undecided dprove leaves
# its reduced miter.
define equiv_sec
$(call equiv_copy,$(1))
EQUIV_TOP=$(3) EQUIV_WRAPPER=$(2) EQUIV_MODULES="$(4)" EQUIV_PARAMETERS="$(5)" \
  EQUIV_GOLD=rtl EQUIV_GATE=$(EQUIV_DIR)/$(1)/rtl \
  EQUIV_LIBERTY=$(EQUIV_LIBERTY) EQUIV_AIGER=$(EQUIV_DIR)/$(1).aig YOSYS_MAX_THREADS=4 \
  timeout 600 yosys -q -l $(EQUIV_DIR)/$(1).log -c flow/equiv/mutant_sec.tcl
( cd $(EQUIV_DIR) && timeout 1200 yosys-abc -c "read_aiger $(1).aig; strash; dprove -v" ) > $(EQUIV_DIR)/$(1).abc.log
@grep -q "^Networks are equivalent" $(EQUIV_DIR)/$(1).abc.log \
  || { echo "$(1): not proved equal at the outputs of $(3)"; tail -3 $(EQUIV_DIR)/$(1).abc.log; exit 1; }
endef

equiv-mutants:
	$(call equiv_run,first_mismatch_flag,flow/equiv/lcu_ctrl_pair.sv,lcu_ctrl_pair,$(CTRL_PAIR_MODULES))
	@grep -q "Induction step proven: SUCCESS" $(EQUIV_DIR)/first_mismatch_flag.log
	@echo "equiv-mutants: first_mismatch_flag proved equal at the outputs of lcu_ctrl_pair"
	@mkdir -p $(EQUIV_DIR)
	timeout 300 yosys -q -l $(EQUIV_DIR)/reset_pop.log -c flow/equiv/reset_pop.tcl
	@echo "equiv-mutants: lcu_ctrl does not pop in the cycle after a reset cycle"
	$(call equiv_sec,filter_reset_line,flow/equiv/lcu_ldq_env.sv,lcu_ldq_env,$(LDQ_ENV_MODULES),PATCHED_LINE=10'h1a8)
	@echo "equiv-mutants: filter_reset_line proved equal at the outputs of lcu_ldq_env"
	$(call equiv_sec,filter_reset_value,flow/equiv/lcu_ldq_env.sv,lcu_ldq_env,$(LDQ_ENV_MODULES),PATCHED_LINE=10'h2f8)
	@echo "equiv-mutants: filter_reset_value proved equal at the outputs of lcu_ldq_env"

# Only a counterexample from the initial state counts as the expected failure
# (a base-case model in sat, an asserted frame in ABC). A crash, a time-out or
# an induction that merely runs out of steps does not.
equiv-mutants-bad:
	@status=0; $(MAKE) --no-print-directory equiv-mutant-log-dbe-lost || status=$$?; \
	  test $$status -ne 0 || { echo "equiv-mutants-bad: log_dbe_lost was proved equal"; exit 1; }
	@grep -q "model found for base case: FAIL" $(EQUIV_DIR)/log_dbe_lost.log \
	  || { echo "equiv-mutants-bad: log_dbe_lost gave no counterexample"; exit 1; }
	@echo "equiv-mutants-bad: log_dbe_lost fails with a counterexample, as expected"
	@status=0; $(MAKE) --no-print-directory equiv-mutant-filter-reset-stale || status=$$?; \
	  test $$status -ne 0 || { echo "equiv-mutants-bad: filter_reset_stale was proved equal"; exit 1; }
	@grep -qi "^Networks are not equivalent" $(EQUIV_DIR)/filter_reset_stale.abc.log \
	  && grep -q "was asserted in frame" $(EQUIV_DIR)/filter_reset_stale.abc.log \
	  || { echo "equiv-mutants-bad: filter_reset_stale gave no counterexample"; exit 1; }
	@echo "equiv-mutants-bad: filter_reset_stale fails with a counterexample, as expected"
	@status=0; $(MAKE) --no-print-directory equiv-mutant-filter-reset-value-kept || status=$$?; \
	  test $$status -ne 0 || { echo "equiv-mutants-bad: filter_reset_value_kept was proved equal"; exit 1; }
	@grep -qi "^Networks are not equivalent" $(EQUIV_DIR)/filter_reset_value_kept.abc.log \
	  && grep -q "was asserted in frame" $(EQUIV_DIR)/filter_reset_value_kept.abc.log \
	  || { echo "equiv-mutants-bad: filter_reset_value_kept gave no counterexample"; exit 1; }
	@echo "equiv-mutants-bad: filter_reset_value_kept fails with a counterexample, as expected"

.PHONY: equiv-mutant-log-dbe-lost equiv-mutant-filter-reset-stale equiv-mutant-filter-reset-value-kept

equiv-mutant-log-dbe-lost:
	$(call equiv_run,log_dbe_lost,flow/equiv/lcu_ctrl_pair.sv,lcu_ctrl_pair,$(CTRL_PAIR_MODULES))

equiv-mutant-filter-reset-stale:
	$(call equiv_sec,filter_reset_stale,flow/equiv/lcu_ldq_env.sv,lcu_ldq_env,$(LDQ_ENV_MODULES),PATCHED_LINE=10'h1a8)

equiv-mutant-filter-reset-value-kept:
	$(call equiv_sec,filter_reset_value_kept,flow/equiv/lcu_ldq_env.sv,lcu_ldq_env,$(LDQ_ENV_MODULES),PATCHED_LINE=10'h2f8)
