# ------------------------------------------------------------------------------
# views.mk : hand-off views of the finished block
# ------------------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD_DIR    ?= build/lcu
PYTHON       ?= python3
# The views' sessions take their own thread count: THREADS is part of every
# flow stage's hash, so changing it here would rebuild the block
VIEW_THREADS ?= 8

# VIEW_BUILD is the folder of the finished database. The ECO revision's views
# are made with VIEW_BUILD set to its folder and BUILD_DIR left at the base
# revision's, so that its database comes from the ECO rules (make eco-views)
# and never from the base flow's rules run in the ECO folder.
VIEW_BUILD   ?= $(BUILD_DIR)
VIEW_DIR     := $(VIEW_BUILD)/views
VIEW_CORNERS := ss ff tt
VIEW_MODES   := func shift
VIEW_TIMEOUT := 3600
FINAL        := $(VIEW_BUILD)/6_final

# VIEW_SPEF=0 is for trials on a placed database copied in as 6_final.odb. It
# has no SPEF, so the models are written without parasitics and the SPEF views
# are left out.
VIEW_SPEF ?= 1

VIEW_FILES := $(VIEW_DIR)/lcu.lef $(VIEW_DIR)/lcu.v \
              $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/lcu_$(corner).lib) \
              $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/lcu_$(mode).sdc) \
              $(if $(filter 1,$(VIEW_SPEF)),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/lcu_$(corner).spef))

VIEW_SCRIPTS := flow/lib/flow.tcl flow/lcu/views_setup.tcl
VIEW_INPUTS  := $(FINAL).odb $(if $(filter 1,$(VIEW_SPEF)),$(FINAL).spef)
VIEW_SDC     := $(wildcard constraints/*.tcl) /opt/signoff/sdc.tcl

.PHONY: views check-views check-views-bad

VIEW_CHECK = $(PYTHON) scripts/check_views.py --views $(VIEW_DIR) --netlist $(FINAL).v \
             $(if $(filter 1,$(VIEW_SPEF)),,--no-spef)

views: $(VIEW_FILES)
	$(VIEW_CHECK)

# The finishing stage writes the netlist and the SPEF beside the database
$(FINAL).v $(FINAL).spef: $(FINAL).odb ;

# ------------------------------------------------------------------------------
# OpenROAD sessions
# ------------------------------------------------------------------------------

# $(call run_view,SCRIPT,LOG,ENVIRONMENT) writes $@ through a partial file and
# fails on an error status, a time-out or an error line in the log
define run_view
@mkdir -p $(VIEW_DIR)/logs
@echo "$(1) -> $(VIEW_DIR)/logs/$(2).log"
@rm -f $@ $@.partial
@FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(VIEW_BUILD) FLOW_VIEW_SPEF=$(VIEW_SPEF) FLOW_VIEW_FILE=$@.partial $(3) \
  timeout $(VIEW_TIMEOUT) openroad -exit -no_init -threads $(VIEW_THREADS) $(1) > $(VIEW_DIR)/logs/$(2).log 2>&1 \
  || { tail -20 $(VIEW_DIR)/logs/$(2).log; exit 1; }
@if grep -E '^(\[ERROR|Error)' $(VIEW_DIR)/logs/$(2).log; then echo "$(2): errors in the log"; exit 1; fi
@test -s $@.partial || { echo "$(2): $(notdir $@) was not written"; exit 1; }
@mv $@.partial $@
endef

$(VIEW_DIR)/lcu.lef: $(FINAL).odb flow/lib/flow.tcl flow/lcu/views_abstract.tcl
	$(call run_view,flow/lcu/views_abstract.tcl,abstract)

$(VIEW_DIR)/lcu_%.lib: $(VIEW_INPUTS) $(VIEW_SCRIPTS) flow/lcu/views_timing.tcl constraints/lcu_func.sdc $(VIEW_SDC)
	$(call run_view,flow/lcu/views_timing.tcl,timing_$*,FLOW_VIEW_CORNER=$*)

$(VIEW_DIR)/lcu_%.sdc: $(VIEW_INPUTS) $(VIEW_SCRIPTS) flow/lcu/views_sdc.tcl constraints/lcu_%.sdc $(VIEW_SDC)
	$(call run_view,flow/lcu/views_sdc.tcl,sdc_$*,FLOW_VIEW_MODE=$*)

# ------------------------------------------------------------------------------
# Copies
# ------------------------------------------------------------------------------

# The kit has one extraction model (rcx_patterns.rules), so the SPEF of every
# corner is a copy of the one extraction
$(VIEW_DIR)/lcu_%.spef: $(FINAL).spef
	@mkdir -p $(@D)
	cp $< $@.partial
	mv $@.partial $@

$(VIEW_DIR)/lcu.v: $(FINAL).v
	@mkdir -p $(@D)
	cp $< $@.partial
	mv $@.partial $@

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check-views:
	$(VIEW_CHECK)

# Status 1 is the expected failure, and each planted fault must be reported.
# Any other status means that the case did not run.
VIEW_FAULTS := 'missing view' 'LEF has no pin' 'M7 obstruction inside the band' \
               'has no pin' 'has no timing arc'

check-views-bad:
	@status=0; output=$$($(PYTHON) scripts/check_views.py --views tests/cases/views \
	  --netlist tests/cases/views/lcu_ports.v 2>&1) || status=$$?; \
	  echo "$$output"; \
	  test $$status -eq 1 || { echo "check-views-bad: status $$status, expected 1"; exit 1; }; \
	  for fault in $(VIEW_FAULTS); do \
	    grep -q "$$fault" <<< "$$output" || { echo "check-views-bad: '$$fault' not reported"; exit 1; }; \
	  done; \
	  echo "check-views-bad: fails as expected"
