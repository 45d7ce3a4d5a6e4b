# ------------------------------------------------------------------------------
# ci.mk : the test command of the README, as continuous integration runs it
# ------------------------------------------------------------------------------

CI_DIR ?= build/ci

.PHONY: ci ci-function ci-flow

# The bench checks and the mutant proofs need only the sources, so they run
# beside synthesis and placement. Each step leaves its status in CI_DIR, and
# the summary counts them.
ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@( $(MAKE) --no-print-directory ci-function > $(CI_DIR)/function.log 2>&1; echo $$? > $(CI_DIR)/function.status ) &
	@( $(MAKE) --no-print-directory equiv-mutants equiv-mutants-bad EQUIV_DIR=$(CI_DIR)/equiv \
	     > $(CI_DIR)/mutant-proofs.log 2>&1; echo $$? > $(CI_DIR)/mutant-proofs.status ) &
	@$(MAKE) --no-print-directory -k ci-flow; true
	@while [ ! -f $(CI_DIR)/function.status ] || [ ! -f $(CI_DIR)/mutant-proofs.status ]; do sleep 5; done
	@echo "== mutant-proofs"
	@tail -15 $(CI_DIR)/mutant-proofs.log
	@tail -40 $(CI_DIR)/function.log
	@$(PYTHON) scripts/ci_summary.py $(CI_DIR)

ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff-function

# $(call ci_step,NAME,COMMAND) runs one step and records its exit status
define ci_step
@echo "== $(1)"
@status=0; $(2) > $(CI_DIR)/$(1).log 2>&1 || status=$$?; echo $$status > $(CI_DIR)/$(1).status; \
  tail -15 $(CI_DIR)/$(1).log
endef

ci-flow:
	$(call ci_step,reset-xcheck,$(MAKE) --no-print-directory xcheck)
	$(call ci_step,reset-xcheck-bad,$(MAKE) --no-print-directory xcheck-bad)
	$(call ci_step,synth,$(MAKE) --no-print-directory synth)
	$(call ci_step,global-place,$(MAKE) --no-print-directory ci-place)
	$(call ci_step,scan-check,$(MAKE) --no-print-directory scan-check SCAN_DB=$(BUILD_DIR)/3_place_gp.odb)
	$(call ci_step,floorplan-bad,$(MAKE) --no-print-directory check-floorplan-bad)
	$(call ci_step,views-bad,$(MAKE) --no-print-directory check-views-bad)
	$(call ci_step,wire-ends,$(MAKE) --no-print-directory check-wire-ends)
