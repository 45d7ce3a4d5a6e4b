# ------------------------------------------------------------------------------
# checks.mk : reset and equivalence checks of the RTL
# ------------------------------------------------------------------------------

PYTHON      ?= python3
FLOW_HOME   ?= /opt/orfs/flow
XCHECK_DIR  ?= build/xcheck
XCHECK_CASES  := $(basename $(notdir $(wildcard tests/cases/xcheck/*.patch)))

export FLOW_HOME

.PHONY: xcheck xcheck-bad rtl-equiv rtl-equiv-bad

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

# ------------------------------------------------------------------------------
# Equivalence of the RTL and the synthesized netlist
# ------------------------------------------------------------------------------

RTL_EQUIV_DIR      ?= build/rtl_equiv
RTL_EQUIV_RTL      ?= $(RTL_FILES)
RTL_EQUIV_NETLIST  ?= $(BUILD_DIR)/1_synth.v
RTL_EQUIV_ABC      ?= yosys-abc
RTL_EQUIV_CASE_DIR ?= tests/cases/rtl_equiv
RTL_EQUIV_CASES    := $(basename $(notdir $(wildcard $(RTL_EQUIV_CASE_DIR)/*.sed)))

# Status 1 is kept for a verdict of FAIL. A crash, a time-out or a log
# without a verdict line gives status 2.
define rtl_equiv_run
mkdir -p $(2); \
status=0; \
EQUIV_RTL="$(RTL_EQUIV_RTL)" EQUIV_NETLIST=$(1) EQUIV_WORK=$(2) EQUIV_ABC=$(RTL_EQUIV_ABC) PLATFORM_DIR=$(PLATFORM_DIR) \
  timeout 1800 $(YOSYS) -c scripts/rtl_equiv.tcl > $(2)/rtl_equiv.log 2>&1 || status=$$?; \
verdict=$$(grep -m1 '^rtl_equiv: ' $(2)/rtl_equiv.log || true); \
echo "$${verdict:-rtl_equiv: no verdict, status $$status, see $(2)/rtl_equiv.log}"; \
case "$$status:$$verdict" in \
  "0:rtl_equiv: PASS"*) exit 0 ;; \
  "1:rtl_equiv: FAIL"*) exit 1 ;; \
  *) exit 2 ;; \
esac
endef

rtl-equiv: $(RTL_EQUIV_NETLIST)
	@$(call rtl_equiv_run,$(RTL_EQUIV_NETLIST),$(RTL_EQUIV_DIR)/netlist)

# Each case edits one line of a copy of the netlist, and the check on that
# copy must end in a verdict of FAIL
rtl-equiv-bad: $(RTL_EQUIV_NETLIST)
	@test -n "$(RTL_EQUIV_CASES)" || { echo "rtl-equiv-bad: no case in $(RTL_EQUIV_CASE_DIR)"; exit 1; }
	@for case in $(RTL_EQUIV_CASES); do \
	  work=$(RTL_EQUIV_DIR)/$$case; \
	  mkdir -p $$work; \
	  sed -f $(RTL_EQUIV_CASE_DIR)/$$case.sed $(RTL_EQUIV_NETLIST) > $$work/1_synth.v; \
	  changed=$$(diff $(RTL_EQUIV_NETLIST) $$work/1_synth.v | grep -c '^>' || true); \
	  if [ "$$changed" != 1 ]; then \
	    echo "rtl-equiv-bad: case $$case changed $$changed lines, expected one"; exit 1; \
	  fi; \
	  status=0; \
	  ( $(call rtl_equiv_run,$$work/1_synth.v,$$work) ) || status=$$?; \
	  if [ $$status -ne 1 ]; then \
	    echo "rtl-equiv-bad: case $$case gave status $$status, expected the check to fail"; exit 1; \
	  fi; \
	  echo "rtl-equiv-bad: case $$case fails as expected"; \
	done
