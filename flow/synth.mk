# ------------------------------------------------------------------------------
# synth.mk : synthesis, constraint check, scan check and scan simulation
# ------------------------------------------------------------------------------

BUILD_DIR    ?= build/lcu
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON       ?= python3
YOSYS        ?= yosys
STA          ?= sta -no_init -no_splash -exit

RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_PERIOD_PS := 1176
SYNTH_SCRIPTS   := flow/synth/lcu_synth.tcl flow/synth/liberty.tcl $(FLOW_HOME)/scripts/abc_speed.script

.PHONY: synth sdc-check scan-check scan-sim

synth: $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/reports/synth_cells.rpt

$(BUILD_DIR)/1_synth.hash: FORCE
	$(call stage_hash,$(RTL_FILES) $(SYNTH_SCRIPTS),period=$(SYNTH_PERIOD_PS) yosys=$(shell $(YOSYS) -V))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.hash
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	SYNTH_RTL="$(RTL_FILES)" SYNTH_NETLIST=$@.partial SYNTH_REPORT_DIR=$(BUILD_DIR)/reports \
	  SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  timeout 3600 $(YOSYS) -c flow/synth/lcu_synth.tcl > $(BUILD_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/logs/1_synth.log; exit 1; }
	mv $@.partial $@

$(BUILD_DIR)/reports/synth_cells.rpt: $(BUILD_DIR)/1_synth.v flow/synth/cell_report.py
	$(PYTHON) flow/synth/cell_report.py $< --package rtl/lcu_pkg.sv --output $@

# ------------------------------------------------------------------------------
# Constraints on the synthesized netlist
# ------------------------------------------------------------------------------

SDC_DIR := $(BUILD_DIR)/sdc

sdc-check: $(BUILD_DIR)/1_synth.v
	@mkdir -p $(SDC_DIR)
	@status=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    log=$(SDC_DIR)/$$mode.$$corner.log; \
	    SDC_CORNER=$$corner SDC_FILE=constraints/lcu_$$mode.sdc SYNTH_NETLIST=$< PLATFORM_DIR=$(PLATFORM_DIR) \
	      timeout 900 $(STA) flow/synth/sdc_check.tcl > $$log 2>&1 || true; \
	    warnings=$$(grep -E '^(Warning|Error)' $$log || true); \
	    if ! grep -q '^sdc_check: done' $$log; then \
	      echo "sdc-check: $$mode $$corner did not finish, see $$log"; status=1; \
	    elif [ -n "$$warnings" ]; then \
	      echo "$$warnings" | head -5; \
	      echo "sdc-check: $$mode $$corner has warnings, see $$log"; status=1; \
	    else \
	      echo "sdc-check: $$mode $$corner clean, $$(grep -m1 '^worst slack max' $$log)"; \
	    fi; \
	  done; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Scan chains of the placed design
# ------------------------------------------------------------------------------

OPENROAD  ?= openroad -exit -no_init -threads 4
SCAN_DB   ?= $(BUILD_DIR)/3_place.odb
SCAN_DIR   = $(BUILD_DIR)/scan/$(notdir $(basename $(SCAN_DB)))

$(SCAN_DIR)/scan_netlist.v: $(SCAN_DB)
	@mkdir -p $(SCAN_DIR)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@.partial > $(SCAN_DIR)/write_netlist.tcl
	timeout 900 $(OPENROAD) $(SCAN_DIR)/write_netlist.tcl > $(SCAN_DIR)/write_netlist.log 2>&1 \
	  || { tail -20 $(SCAN_DIR)/write_netlist.log; exit 1; }
	mv $@.partial $@

scan-check: $(SCAN_DIR)/scan_netlist.v
	$(PYTHON) scripts/check_scan.py $<

scan-sim: $(SCAN_DIR)/scan_netlist.v
	timeout 3600 $(PYTHON) scripts/scan_shift_sim.py $< --work $(SCAN_DIR)/sim
