# ------------------------------------------------------------------------------
# eco.mk : patched RTL, netlist and database of the ECO revision
# ------------------------------------------------------------------------------

ECO_DIR     ?= build/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv))

# tb/ is copied only when a patch touches it, so eco/design.json names the
# patched bench only in that case
ECO_TREES := rtl $(if $(shell cat $(ECO_PATCHES) /dev/null | grep -m1 -E '^\+\+\+ [^/]+/tb/'),tb)

.PHONY: eco-rtl

eco-rtl: $(ECO_DIR)/patched.txt

$(ECO_DIR)/rtl.hash: FORCE
	$(call stage_hash,$(ECO_SOURCES) $(ECO_PATCHES),trees=$(ECO_TREES) patch=$(shell patch --version | head -1))

# Fuzz is off, so a patch made against other RTL fails instead of landing on
# the wrong lines. The old copy goes first, so a failed patch leaves none.
$(ECO_DIR)/patched.txt: $(ECO_DIR)/rtl.hash
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb $(ECO_DIR)/work $@
	mkdir -p $(ECO_DIR)/work
	cp -r $(ECO_TREES) $(ECO_DIR)/work/
	: > $@.partial
	@for eco_patch in $(ECO_PATCHES); do \
	  echo "patch -p1 < $$eco_patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_DIR)/work < $$eco_patch \
	    || { echo "eco-rtl: $$eco_patch does not apply"; rm -rf $(ECO_DIR)/work $@.partial; exit 1; }; \
	  echo $$eco_patch >> $@.partial; \
	done
	@if find $(ECO_DIR)/work -name '*.rej' -o -name '*.orig' | grep -q .; then \
	  echo "eco-rtl: rejected hunks in $(ECO_DIR)/work"; exit 1; fi
	mv $(addprefix $(ECO_DIR)/work/,$(ECO_TREES)) $(ECO_DIR)/
	rmdir $(ECO_DIR)/work
	mv $@.partial $@

# ------------------------------------------------------------------------------
# Synthesized netlist
# ------------------------------------------------------------------------------

# The ECO netlist is the base netlist with the gates of eco_device.tcl added on
# the hook nets, so the equivalence check of the final netlist finds the same
# structure on both sides. A resynthesis of the patched RTL restructures logic
# far from the change, and against it the check left 3,430 registers undecided.
ECO_BUILD     ?= $(BUILD_DIR)_eco
ECO_RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('eco/design.json'))['files']))")

.PHONY: eco-synth eco-resynth eco-place eco-gds eco-views

eco-synth: $(ECO_BUILD)/1_synth.v $(ECO_BUILD)/reports/synth_cells.rpt

# The script does not read the patch, but its gates are written from it, so a
# new patch also makes a new netlist
$(ECO_BUILD)/1_synth.hash: $(BUILD_DIR)/1_synth.v FORCE
	$(call stage_hash,$< flow/synth/eco_netlist.py $(ECO_PATCHES),)

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/1_synth.hash
	$(PYTHON) flow/synth/eco_netlist.py $(BUILD_DIR)/1_synth.v --output $@.partial
	mv $@.partial $@

$(ECO_BUILD)/reports/synth_cells.rpt: $(ECO_BUILD)/1_synth.v flow/synth/cell_report.py $(ECO_DIR)/patched.txt
	@mkdir -p $(@D)
	$(PYTHON) flow/synth/cell_report.py $< --package $(ECO_DIR)/rtl/lcu_pkg.sv --output $@

# A full synthesis of the patched RTL through the base revision's script gives
# the size of the ECO revision's RTL and is kept for that
eco-resynth: $(ECO_BUILD)/1_resynth.v $(ECO_BUILD)/reports/resynth_cells.rpt

$(ECO_BUILD)/1_resynth.hash: $(ECO_DIR)/patched.txt FORCE
	$(call stage_hash,$(ECO_RTL_FILES) $(SYNTH_SCRIPTS),period=$(SYNTH_PERIOD_PS) yosys=$(shell $(YOSYS) -V))

$(ECO_BUILD)/1_resynth.v: $(ECO_BUILD)/1_resynth.hash
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports/resynth
	SYNTH_RTL="$(ECO_RTL_FILES)" SYNTH_NETLIST=$@.partial SYNTH_REPORT_DIR=$(ECO_BUILD)/reports/resynth \
	  SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  timeout 3600 $(YOSYS) -c flow/synth/lcu_synth.tcl > $(ECO_BUILD)/logs/1_resynth.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/1_resynth.log; exit 1; }
	mv $@.partial $@

$(ECO_BUILD)/reports/resynth_cells.rpt: $(ECO_BUILD)/1_resynth.v flow/synth/cell_report.py
	$(PYTHON) flow/synth/cell_report.py $< --package $(ECO_DIR)/rtl/lcu_pkg.sv --output $@

# ------------------------------------------------------------------------------
# Reset check of the patched RTL
# ------------------------------------------------------------------------------

.PHONY: eco-xcheck

# Four-state simulation of the patched RTL from reset, as xcheck runs the base
eco-xcheck: $(ECO_DIR)/patched.txt
	timeout 120 $(PYTHON) scripts/reset_xcheck.py --design eco/design.json --work $(ECO_BUILD)/xcheck

# ------------------------------------------------------------------------------
# Edit of the frozen database
# ------------------------------------------------------------------------------

ECO_ENV := FLOW_BUILD=$(ECO_BUILD) FLOW_SDC=$(FLOW_SDC) FLOW_SCAN=$(SCAN)

# The edit on the routed database routes the nets it changed, with every
# other wire kept, at the routing stage's thread count
ECO_THREADS = $(DROUTE_THREADS)

# $(call eco_edit,INPUT DATABASE,RESULT NAME)
define eco_edit
@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
@echo "flow/lcu/eco_device.tcl $(1) -> $(ECO_BUILD)/logs/$(2).log"
@$(ECO_ENV) FLOW_ECO_BASE=$(1) FLOW_ECO_TO=$(2) FLOW_DROUTE_ITER=$(DROUTE_ITER) timeout 18000 \
  openroad -exit -no_init -threads $(ECO_THREADS) flow/lcu/eco_device.tcl \
  > $(ECO_BUILD)/logs/$(2).log 2>&1 || { tail -20 $(ECO_BUILD)/logs/$(2).log; exit 1; }
endef

eco-gds: $(ECO_BUILD)/6_final.gds

$(ECO_BUILD)/5_3_device.hash: $(BUILD_DIR)/6_final.hash FORCE
	$(call stage_hash,$< $(STAGE_COMMON) flow/lcu/eco_device.tcl flow/lib/wires.tcl,$(STAGE_SETTINGS) droute=$(DROUTE_THREADS)/$(DROUTE_ITER))

# The route keeps every wire that the edit did not touch (route_sessions in
# the Makefile).
$(ECO_BUILD)/5_3_device.odb: $(ECO_BUILD)/5_3_device.hash | $(BUILD_DIR)/6_final.odb
	@mkdir -p $(ECO_BUILD)/reports
	$(call route_sessions,flow/lcu/eco_device.tcl,$(ECO_BUILD)/logs/5_3_device.log,$(ECO_ENV) \
	  FLOW_ECO_BASE=$(BUILD_DIR)/6_final.odb FLOW_ECO_TO=5_3_device,$(ECO_THREADS))

# The tapped nets carry new loads and the new nets new wires, so the base
# revision's threshold swaps on extracted wires run again, by the same script
# and in the same order: func, then shift. They add and move no cell.
$(ECO_BUILD)/5_3_eco.hash: $(ECO_BUILD)/5_3_device.hash FORCE
	$(call stage_hash,$< $(STAGE_COMMON) flow/lcu/eco.tcl flow/lib/wires.tcl constraints/lcu_shift.sdc,$(STAGE_SETTINGS))

# $(call eco_stage,SCRIPT,LOG,EXTRA ENVIRONMENT)
define eco_stage
@echo "$(1) -> $(ECO_BUILD)/logs/$(2).log"
@$(ECO_ENV) $(3) timeout 14400 $(OPENROAD) $(1) > $(ECO_BUILD)/logs/$(2).log 2>&1 \
  || { tail -20 $(ECO_BUILD)/logs/$(2).log; exit 1; }
endef

$(ECO_BUILD)/5_3_eco.odb: $(ECO_BUILD)/5_3_eco.hash | $(ECO_BUILD)/5_3_device.odb
	$(call eco_stage,flow/lcu/eco.tcl,5_3_eco_func,FLOW_ECO_STEP=repair FLOW_ECO_FROM=5_3_device FLOW_ECO_TO=5_3_eco_func)
	$(call eco_stage,flow/lcu/eco.tcl,5_3_eco_func_apply,FLOW_ECO_STEP=apply FLOW_ECO_FROM=5_3_device FLOW_ECO_TO=5_3_eco_func)
	$(call eco_stage,flow/lcu/eco.tcl,5_3_eco_shift,FLOW_ECO_STEP=repair FLOW_ECO_FROM=5_3_eco_func FLOW_ECO_TO=5_3_eco FLOW_SDC=constraints/lcu_shift.sdc)
	$(call eco_stage,flow/lcu/eco.tcl,5_3_eco_shift_apply,FLOW_ECO_STEP=apply FLOW_ECO_FROM=5_3_eco_func FLOW_ECO_TO=5_3_eco FLOW_SDC=constraints/lcu_shift.sdc)

$(ECO_BUILD)/6_final.hash: $(ECO_BUILD)/5_3_eco.hash FORCE
	$(call stage_hash,$< $(STAGE_COMMON) flow/lcu/finish.tcl,$(STAGE_SETTINGS) from=5_3_eco)

$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/6_final.hash | $(ECO_BUILD)/5_3_eco.odb
	$(call eco_stage,flow/lcu/finish.tcl,6_final,FLOW_FINISH_FROM=5_3_eco)

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb scripts/def_wire_ends.py
	$(call stream_gds,$(ECO_BUILD))

# The hand-off views of the ECO revision, by the rules of views.mk on the ECO
# folder's database
eco-views: $(ECO_BUILD)/6_final.odb
	@$(MAKE) --no-print-directory views VIEW_BUILD=$(ECO_BUILD)

# The same edit on the globally placed database, without routing, gives a
# netlist for the equivalence check long before a routed database exists
eco-place: ECO_ENV += FLOW_ECO_PLACED=1
eco-place: ECO_THREADS = $(THREADS)
eco-place: $(BUILD_DIR)/3_place_gp.odb
	$(call eco_edit,$<,3_place_eco)
