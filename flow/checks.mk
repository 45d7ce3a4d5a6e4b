# ------------------------------------------------------------------------------
# checks.mk : reset checks of the RTL
# ------------------------------------------------------------------------------

PYTHON      ?= python3
FLOW_HOME   ?= /opt/orfs/flow
XCHECK_DIR  ?= build/xcheck
XCHECK_CASES  := $(basename $(notdir $(wildcard tests/cases/xcheck/*.patch)))

export FLOW_HOME

.PHONY: xcheck xcheck-bad

xcheck:
	timeout 120 $(PYTHON) scripts/reset_xcheck.py --work $(XCHECK_DIR)

# Status 1 is a failed check. Any other status means that the case could not
# be run, which must not count as the expected failure.
xcheck-bad:
	@test -n "$(XCHECK_CASES)" || { echo "xcheck-bad: no case in tests/cases/xcheck"; exit 1; }
	@for case in $(XCHECK_CASES); do \
	  status=0; \
	  timeout 120 $(PYTHON) scripts/reset_xcheck.py --work $(XCHECK_DIR) --case $$case || status=$$?; \
	  if [ $$status -ne 1 ]; then \
	    echo "xcheck-bad: case $$case gave status $$status, expected the check to fail"; exit 1; \
	  fi; \
	  echo "xcheck-bad: case $$case fails as expected"; \
	done
