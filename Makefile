# ------------------------------------------------------------------------------
# Makefile : flow stages, checks and hand-off of lcu
# ------------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD_DIR    ?= build/lcu
THREADS      ?= 8
OPENROAD     := openroad -exit -no_init -threads $(THREADS)
PYTHON       ?= python3
KLAYOUT_PY   ?= $(or $(PYTHON_EXE),python3)
FLOW_SDC     ?= constraints/lcu_func.sdc
NETLIST      ?= $(BUILD_DIR)/1_synth.v
SCAN         ?= 1
SIGNOFF      := signoff run signoff/lcu.toml

export FLOW_HOME

.DEFAULT_GOAL := place

# ------------------------------------------------------------------------------
# Staleness by content
# ------------------------------------------------------------------------------

# $(call stage_hash,FILES,SETTINGS) rewrites the target only when the sha256 of
# the files and the settings text changes. A stage output depends on its hash
# file, never on the dates of its sources, because a fresh checkout gives every
# source a new date. The work files carry the shell's process number, because
# the two lanes of make signoff check the same hashes at the same time.
define stage_hash
@mkdir -p $(@D)
@work=$@.$$$$; { sha256sum $(1); echo '$(2)'; } > $$work.in; \
  sha256sum < $$work.in | cut -d' ' -f1 > $$work.new; rm -f $$work.in; \
  if cmp -s $$work.new $@; then rm $$work.new; else mv $$work.new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# $(call route_sessions,SCRIPT,LOG,ENVIRONMENT,THREADS,PINS) runs a script
# that routes the changed nets of a routed database (route_changed_nets in
# flow/lib/wires.tcl). The router stops a session on a pin without an access
# point (DRT-1231) only at the end of its first pass over the block, so the
# session is stopped as soon as the error is printed, and another starts with
# that pin's net unrouted as well, up to five sessions. PINS are pins whose
# nets are unrouted from the first session on: those that stopped an earlier
# run of the same layout. The last session's log is copied to LOG.
define route_sessions
@mkdir -p $(dir $(2))
@pins="$(strip $(5))"; for session in 1 2 3 4 5; do \
  log=$(basename $(2))_session_$$session.log; \
  echo "$(1) -> $$log"; \
  $(3) FLOW_ECO_EXTRA_PINS="$$pins" FLOW_DROUTE_ITER=$(DROUTE_ITER) timeout 18000 openroad -exit -no_init \
    -threads $(4) $(1) > $$log 2>&1 & \
  job=$$!; \
  while kill -0 $$job 2>/dev/null; do \
    if grep -q 'DRT-1231\]' $$log; then kill $$job; fi; \
    sleep 10; \
  done; \
  status=0; wait $$job || status=$$?; \
  if [ $$status -eq 0 ]; then cp $$log $(2); exit 0; fi; \
  pin=$$(grep -m1 -oP 'DRT-1231\] Pin \K\S+(?= does not have access point)' $$log || true); \
  if [ -z "$$pin" ] || [[ " $$pins " == *" $$pin "* ]]; then tail -20 $$log; exit 1; fi; \
  echo "$(notdir $(1)): session $$session stopped at pin $$pin without access point; its net is unrouted too"; \
  pins="$$pins $$pin"; \
done; \
echo "$(notdir $(1)): five sessions stopped on pins without access points"; exit 1
endef

include flow/synth.mk
include flow/checks.mk
include flow/ci.mk
include model/murphi/murphi.mk
include flow/views.mk
include flow/equiv.mk
include flow/eco.mk

# ------------------------------------------------------------------------------
# Physical stages
# ------------------------------------------------------------------------------

STAGE_COMMON := flow/lib/flow.tcl flow/lcu/setup.tcl $(FLOW_SDC) $(wildcard constraints/*.tcl) \
                $(if $(filter 1,$(SCAN)),flow/lcu/scan.tcl)
STAGE_SETTINGS := sdc=$(FLOW_SDC) scan=$(SCAN) threads=$(THREADS) openroad=$(shell openroad -version)
STAGE_ENV := FLOW_BUILD=$(BUILD_DIR) FLOW_NETLIST=$(NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_SCAN=$(SCAN)

# $(call run_stage,SCRIPT,LOG,EXTRA ENVIRONMENT)
define run_stage
@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
@echo "$(1) -> $(BUILD_DIR)/logs/$(2).log"
@$(STAGE_ENV) $(3) timeout 14400 $(OPENROAD) $(1) > $(BUILD_DIR)/logs/$(2).log 2>&1 \
  || { tail -20 $(BUILD_DIR)/logs/$(2).log; exit 1; }
endef

.PHONY: floorplan place cts groute route eco finish gds

floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb $(BUILD_DIR)/layout.png
cts: $(BUILD_DIR)/4_cts.odb
groute: $(BUILD_DIR)/5_1_grt.odb
route: $(BUILD_DIR)/5_route.odb
eco: $(BUILD_DIR)/5_2_eco.odb
finish: $(BUILD_DIR)/6_final.odb
gds: $(BUILD_DIR)/6_final.gds

$(BUILD_DIR)/2_floorplan.hash: $(NETLIST) FORCE
	$(call stage_hash,$(NETLIST) $(STAGE_COMMON) flow/lcu/floorplan.tcl flow/lcu/pdn.tcl,$(STAGE_SETTINGS))

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.hash
	$(call run_stage,flow/lcu/floorplan.tcl,2_floorplan)

$(BUILD_DIR)/3_place.hash: $(BUILD_DIR)/2_floorplan.hash FORCE
	$(call stage_hash,$< $(STAGE_COMMON) flow/lcu/place.tcl,$(STAGE_SETTINGS))

$(BUILD_DIR)/3_place_gp.odb: $(BUILD_DIR)/3_place.hash | $(BUILD_DIR)/2_floorplan.odb
	$(call run_stage,flow/lcu/place.tcl,3_place_gp,FLOW_PLACE_STOP=global)

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/3_place.hash | $(BUILD_DIR)/2_floorplan.odb
	$(call run_stage,flow/lcu/place.tcl,3_place)

$(BUILD_DIR)/layout.png: $(BUILD_DIR)/3_place.odb scripts/layout_picture.py
	$(KLAYOUT_PY) scripts/layout_picture.py $(BUILD_DIR)/3_place.def $@

$(BUILD_DIR)/4_cts.hash: $(BUILD_DIR)/3_place.hash FORCE
	$(call stage_hash,$< $(STAGE_COMMON) flow/lcu/clock.tcl,$(STAGE_SETTINGS))

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/4_cts.hash | $(BUILD_DIR)/3_place.odb
	$(call run_stage,flow/lcu/clock.tcl,4_cts)

$(BUILD_DIR)/5_1_grt.hash: $(BUILD_DIR)/4_cts.hash FORCE
	$(call stage_hash,$< $(STAGE_COMMON) flow/lcu/groute.tcl,$(STAGE_SETTINGS))

$(BUILD_DIR)/5_1_grt.odb: $(BUILD_DIR)/5_1_grt.hash | $(BUILD_DIR)/4_cts.odb
	$(call run_stage,flow/lcu/groute.tcl,5_1_grt)

# The shift mode's hold is repaired in a session of its own, because the two
# modes' constraints cannot share one
$(BUILD_DIR)/5_1_grt_shift.hash: $(BUILD_DIR)/5_1_grt.hash FORCE
	$(call stage_hash,$< $(STAGE_COMMON) flow/lcu/hold_shift.tcl constraints/lcu_shift.sdc,$(STAGE_SETTINGS))

$(BUILD_DIR)/5_1_grt_shift.odb: $(BUILD_DIR)/5_1_grt_shift.hash | $(BUILD_DIR)/5_1_grt.odb
	$(call run_stage,flow/lcu/hold_shift.tcl,5_1_grt_shift,FLOW_SDC=constraints/lcu_shift.sdc)

# Detailed routing runs alone, so it may take more threads than the other
# stages. DROUTE_ITER=1 stops after the first pass, leaving its violations.
# The defaults are the counts of the recorded runs: the stage hashes hold them,
# so a make target run with other counts rebuilds the stages from there on.
DROUTE_THREADS ?= 11
DROUTE_ITER    ?= 64

$(BUILD_DIR)/5_route.hash: $(BUILD_DIR)/5_1_grt_shift.hash FORCE
	$(call stage_hash,$< $(STAGE_COMMON) flow/lcu/droute.tcl,$(STAGE_SETTINGS) droute=$(DROUTE_THREADS)/$(DROUTE_ITER))

$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/5_route.hash | $(BUILD_DIR)/5_1_grt_shift.odb
	@mkdir -p $(BUILD_DIR)/logs
	@echo "flow/lcu/droute.tcl -> $(BUILD_DIR)/logs/5_route.log"
	@$(STAGE_ENV) FLOW_DROUTE_ITER=$(DROUTE_ITER) timeout 14400 openroad -exit -no_init -threads $(DROUTE_THREADS) \
	  flow/lcu/droute.tcl > $(BUILD_DIR)/logs/5_route.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/5_route.log; exit 1; }

# The ECO stage repairs on extracted wires, first in the functional mode
# (slew, setup, hold) and then in the shift mode (hold), each in a session of
# its own because the two modes' constraints cannot share one. Each mode
# finds its threshold swaps in one session and applies them to the routed
# database in the next, where no router can drop a wire.
# Clock slew at the typical corner comes first, since a moved leaf driver
# changes the clock arrival at its sinks: measured, mended, measured again.
# A move routes the block again, at the routing stage's thread count.
# The stage has three parts, each with its own hash, so that a change to a
# later part keeps the routed work of the earlier ones:
# - 5_2_eco_func: clock slew, then the functional threshold swaps;
# - 5_2_eco_size: useful skew and larger drives for endpoints still short,
#   with only the changed nets routed again (route_sessions);
# - 5_2_eco: the functional threshold swaps again, on the extraction of the
#   new wires, then the shift mode's.
$(BUILD_DIR)/5_2_eco_func.hash: $(BUILD_DIR)/5_route.hash FORCE
	$(call stage_hash,$< $(STAGE_COMMON) flow/lcu/eco_clock.tcl flow/lcu/eco.tcl flow/lib/wires.tcl,$(STAGE_SETTINGS) droute=$(DROUTE_THREADS)/$(DROUTE_ITER))

# The functional swaps' extraction is kept as 5_2_eco_func.spef for the
# sizing step, since the second functional pass writes the same report names
$(BUILD_DIR)/5_2_eco_func.odb: $(BUILD_DIR)/5_2_eco_func.hash | $(BUILD_DIR)/5_route.odb
	$(call run_stage,flow/lcu/eco_clock.tcl,5_2_eco_clock_measure,FLOW_ECO_STEP=measure FLOW_ECO_FROM=5_route FLOW_ECO_TO=5_2_eco_clock)
	@echo "flow/lcu/eco_clock.tcl -> $(BUILD_DIR)/logs/5_2_eco_clock.log"
	@$(STAGE_ENV) FLOW_ECO_STEP=move FLOW_ECO_FROM=5_route FLOW_ECO_TO=5_2_eco_clock FLOW_DROUTE_ITER=$(DROUTE_ITER) \
	  timeout 14400 openroad -exit -no_init -threads $(DROUTE_THREADS) flow/lcu/eco_clock.tcl \
	  > $(BUILD_DIR)/logs/5_2_eco_clock.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/5_2_eco_clock.log; exit 1; }
	$(call run_stage,flow/lcu/eco_clock.tcl,5_2_eco_clock_check,FLOW_ECO_STEP=measure FLOW_ECO_FROM=5_2_eco_clock)
	$(call run_stage,flow/lcu/eco.tcl,5_2_eco_func,FLOW_ECO_STEP=repair FLOW_ECO_FROM=5_2_eco_clock FLOW_ECO_TO=5_2_eco_func)
	$(call run_stage,flow/lcu/eco.tcl,5_2_eco_func_apply,FLOW_ECO_STEP=apply FLOW_ECO_FROM=5_2_eco_clock FLOW_ECO_TO=5_2_eco_func)
	cp $(BUILD_DIR)/5_2_eco_func_after.spef $(BUILD_DIR)/5_2_eco_func.spef

# The pins at which the sizing step's route of run 22 stopped (DRT-1231) in
# earlier sessions; a pin that the database does not have is passed over
ECO_SIZE_PINS := u_wblog.unread\\[75\\]_reg/SE u_ldq.filter_count\\[437\\]_reg/SE \
                 u_stagger.g_stage\\[1\\].g_gate\\[2\\].slice\\[27\\]_reg/D

$(BUILD_DIR)/5_2_eco_size.hash: $(BUILD_DIR)/5_2_eco_func.hash FORCE
	$(call stage_hash,$< flow/lcu/eco_size.tcl,$(STAGE_SETTINGS) droute=$(DROUTE_THREADS)/$(DROUTE_ITER) pins=$(ECO_SIZE_PINS))

$(BUILD_DIR)/5_2_eco_size.odb: $(BUILD_DIR)/5_2_eco_size.hash | $(BUILD_DIR)/5_2_eco_func.odb
	$(call route_sessions,flow/lcu/eco_size.tcl,$(BUILD_DIR)/logs/5_2_eco_size.log,$(STAGE_ENV) \
	  FLOW_ECO_FROM=5_2_eco_func FLOW_ECO_TO=5_2_eco_size FLOW_ECO_SPEF=$(BUILD_DIR)/5_2_eco_func.spef,$(DROUTE_THREADS),$(ECO_SIZE_PINS))

$(BUILD_DIR)/5_2_eco.hash: $(BUILD_DIR)/5_2_eco_size.hash FORCE
	$(call stage_hash,$< constraints/lcu_shift.sdc,$(STAGE_SETTINGS))

$(BUILD_DIR)/5_2_eco.odb: $(BUILD_DIR)/5_2_eco.hash | $(BUILD_DIR)/5_2_eco_size.odb
	$(call run_stage,flow/lcu/eco.tcl,5_2_eco_resized,FLOW_ECO_STEP=repair FLOW_ECO_FROM=5_2_eco_size FLOW_ECO_TO=5_2_eco_resized)
	$(call run_stage,flow/lcu/eco.tcl,5_2_eco_resized_apply,FLOW_ECO_STEP=apply FLOW_ECO_FROM=5_2_eco_size FLOW_ECO_TO=5_2_eco_resized)
	$(call run_stage,flow/lcu/eco.tcl,5_2_eco_shift,FLOW_ECO_STEP=repair FLOW_ECO_FROM=5_2_eco_resized FLOW_ECO_TO=5_2_eco FLOW_SDC=constraints/lcu_shift.sdc)
	$(call run_stage,flow/lcu/eco.tcl,5_2_eco_shift_apply,FLOW_ECO_STEP=apply FLOW_ECO_FROM=5_2_eco_resized FLOW_ECO_TO=5_2_eco FLOW_SDC=constraints/lcu_shift.sdc)

# ECO=0 finishes the routed database as it is, leaving the ECO stage out
ECO         ?= 1
FINISH_FROM := $(if $(filter 1,$(ECO)),5_2_eco,5_route)

$(BUILD_DIR)/6_final.hash: $(BUILD_DIR)/$(FINISH_FROM).hash FORCE
	$(call stage_hash,$< $(STAGE_COMMON) flow/lcu/finish.tcl,$(STAGE_SETTINGS) from=$(FINISH_FROM))

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/6_final.hash | $(BUILD_DIR)/$(FINISH_FROM).odb
	$(call run_stage,flow/lcu/finish.tcl,6_final,FLOW_FINISH_FROM=$(FINISH_FROM))

# The register files have no layout. Their cells stay empty in the GDS, as
# GDS_ALLOW_EMPTY lets them.
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
CELL_GDS  := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# $(call stream_gds,FOLDER) streams FOLDER/6_final.def with the cells' layouts, after
# merging the short wire ends that the DEF reader would cut
define stream_gds
$(PYTHON) scripts/def_wire_ends.py $(1)/6_final.def --output $(1)/6_final.stream.def
$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --output $(1)/klayout.lyt --lef-files $(LEF_FILES) --reference-dir $(1)
GDS_ALLOW_EMPTY='fakeregfile.*' klayout -zz -rd design_name=lcu -rd in_def=$(1)/6_final.stream.def \
  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$(1)/6_final.partial.gds -rd tech_file=$(1)/klayout.lyt \
  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(1)/logs/6_gds.log 2>&1 \
  || { tail -20 $(1)/logs/6_gds.log; exit 1; }
mv $(1)/6_final.partial.gds $(1)/6_final.gds
endef

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb scripts/def_wire_ends.py
	$(call stream_gds,$(BUILD_DIR))

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

.PHONY: ci-place check-gate check-floorplan early check-floorplan-bad scan-sim-bad check-wire-ends

# CI runs the flow through global placement and holds it to the gate, the
# floorplan targets and the early sign-off.
PLACED ?= $(BUILD_DIR)/3_place

ci-place: $(BUILD_DIR)/3_place_gp.odb
	$(MAKE) --no-print-directory -k check-gate check-floorplan early PLACED=$(BUILD_DIR)/3_place_gp

check-gate:
	$(PYTHON) scripts/check_gate.py --odb $(PLACED).odb --sdc $(FLOW_SDC) --build $(BUILD_DIR)

check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED).def --record $(BUILD_DIR)/reports/floorplan.json \
	  --lef-dir $(PLATFORM_DIR)/lef --pending signoff/pending

early: $(PLACED).odb
	$(SIGNOFF) --early $< --out $(BUILD_DIR)/signoff-early

# Status 1 is the expected failure; any other status means the case did not run
check-floorplan-bad:
	@status=0; $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan/bad_floorplan.def \
	  --record tests/cases/floorplan/bad_floorplan.json --lef-dir $(PLATFORM_DIR)/lef || status=$$?; \
	  test $$status -eq 1 || { echo "check-floorplan-bad: status $$status, expected 1"; exit 1; }

scan-sim-bad: $(SCAN_DIR)/scan_netlist.v
	@status=0; timeout 3600 $(PYTHON) scripts/scan_shift_sim.py $< --work $(SCAN_DIR)/sim-bad --break-chain 3 \
	  || status=$$?; \
	  test $$status -eq 1 || { echo "scan-sim-bad: status $$status, expected 1"; exit 1; }

# The merge case has one short end to merge and four to keep (a via after
# it, a step longer than the half width, a non-default rule, a patch before
# it). A token that the script does not know must stop it.
WIRE_ENDS_CASES := tests/cases/def_wire_ends

check-wire-ends:
	@mkdir -p $(BUILD_DIR)/wire_ends
	@$(PYTHON) scripts/def_wire_ends.py $(WIRE_ENDS_CASES)/merge.def --output $(BUILD_DIR)/wire_ends/merge.def \
	  | tee $(BUILD_DIR)/wire_ends/merge.log
	@grep -q '^def_wire_ends: 1 short wire ends merged' $(BUILD_DIR)/wire_ends/merge.log
	@! grep -q '( 1497 \* 0 )' $(BUILD_DIR)/wire_ends/merge.def
	@for end in '( 3503 \* 0 ) VIA12' '( 5520 \* 0 )' '( 7497 \* 0 )' '( 9497 \* 0 )'; do \
	  grep -q "$$end" $(BUILD_DIR)/wire_ends/merge.def || { echo "check-wire-ends: $$end was merged"; exit 1; }; \
	done
	@status=0; $(PYTHON) scripts/def_wire_ends.py $(WIRE_ENDS_CASES)/unknown_token.def \
	  --output $(BUILD_DIR)/wire_ends/unknown_token.def || status=$$?; \
	  test $$status -eq 1 || { echo "check-wire-ends: unknown token gave status $$status, expected 1"; exit 1; }
	@echo "check-wire-ends: pass"

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

.PHONY: signoff signoff-base signoff-base-checks signoff-eco signoff-eco-checks signoff-own signoff-own-eco

# From a clean checkout: synthesis to GDS of both revisions, the project's own
# checks of what the sign-off command does not measure, the hand-off views,
# then the sign-off command on each revision. Outside CI, since routing alone
# takes hours. The ECO stage follows the base revision's GDS alone, because
# its route of the whole block's wires peaks near 40 GB; then the two
# revisions' checks, views and sign-off runs go side by side. Each lane leaves
# its status, and the target fails if either failed.
SIGNOFF_ECO   := signoff run signoff/lcu_eco.toml
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= 7

signoff: gds
	@$(MAKE) --no-print-directory eco-gds eco-rtl eco-synth
	@rm -f $(BUILD_DIR)/signoff-lane.status
	@( $(MAKE) --no-print-directory signoff-base-checks; echo $$? > $(BUILD_DIR)/signoff-lane.status ) & \
	  status=0; $(MAKE) --no-print-directory signoff-eco-checks || status=1; \
	  wait; \
	  test "$$(cat $(BUILD_DIR)/signoff-lane.status 2>/dev/null)" = 0 \
	    || { echo "signoff: the base revision's lane failed"; status=1; }; \
	  exit $$status

signoff-base: gds
	@$(MAKE) --no-print-directory signoff-base-checks

signoff-base-checks:
	@status=0; \
	  $(MAKE) --no-print-directory -k signoff-own views || status=1; \
	  $(SIGNOFF) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff || status=1; \
	  exit $$status

signoff-eco: eco-gds eco-rtl eco-synth
	@$(MAKE) --no-print-directory signoff-eco-checks

signoff-eco-checks:
	@status=0; \
	  $(MAKE) --no-print-directory -k signoff-own-eco || status=1; \
	  $(MAKE) --no-print-directory eco-views || status=1; \
	  $(SIGNOFF_ECO) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(ECO_BUILD)/signoff || status=1; \
	  exit $$status

# Each line runs even when one before it failed, so that a failed check hides
# no other, and the target fails if any failed
signoff-own:
	@status=0; \
	  $(MAKE) --no-print-directory -k xcheck xcheck-bad check-floorplan-bad || status=1; \
	  $(MAKE) --no-print-directory check-floorplan PLACED=$(BUILD_DIR)/6_final || status=1; \
	  $(MAKE) --no-print-directory -k scan-check scan-sim scan-sim-bad SCAN_DB=$(BUILD_DIR)/6_final.odb || status=1; \
	  $(MAKE) --no-print-directory restore-worst || status=1; \
	  exit $$status

# The restore bound on the reference model's worst cases, which the bench runs
# do not reach (about 20 s)
.PHONY: restore-worst
restore-worst:
	$(PYTHON) scripts/restore_worst.py

signoff-own-eco:
	@status=0; \
	  $(MAKE) --no-print-directory eco-xcheck || status=1; \
	  $(MAKE) --no-print-directory check-floorplan PLACED=$(ECO_BUILD)/6_final || status=1; \
	  $(MAKE) --no-print-directory -k scan-check scan-sim SCAN_DB=$(ECO_BUILD)/6_final.odb SCAN_DIR=$(ECO_BUILD)/scan/6_final \
	    || status=1; \
	  exit $$status

# ------------------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------------------

.PHONY: bench-local

bench-local:
	$(SIGNOFF) --only design,bench --out $(BUILD_DIR)/signoff-bench

# ------------------------------------------------------------------------------
# Housekeeping
# ------------------------------------------------------------------------------

.PHONY: clean

clean:
	rm -rf $(BUILD_DIR)
