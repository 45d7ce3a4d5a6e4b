# ------------------------------------------------------------------------------
# murphi.mk : protocol model checks with rumur
# ------------------------------------------------------------------------------

MURPHI_DIR     := model/murphi
MURPHI_BUILD   := build/murphi
MURPHI_CASES   := tests/cases/murphi
MURPHI_TIMEOUT := 300
RUMUR          ?= rumur
MURPHI_CC      ?= cc

MURPHI_MODELS  := lcu_msgs lcu_pipe
MURPHI_SIZED   := lcu_msgs_release
MURPHI_BROKEN  := lcu_pipe_skid3 lcu_msgs_device_clear lcu_msgs_rollback_drop

# failure that each broken variant must stop on
MURPHI_EXPECT_lcu_pipe_skid3         := skid FIFO overflow
MURPHI_EXPECT_lcu_msgs_device_clear  := device load reached L2 in one cycle with an older store
MURPHI_EXPECT_lcu_msgs_rollback_drop := load of a committed bundle lost

.PHONY: model model-broken murphi-force
murphi-force:

model: $(addprefix $(MURPHI_BUILD)/,$(MURPHI_MODELS:%=%.log) $(MURPHI_SIZED:%=%.log))

model-broken: $(MURPHI_BROKEN:%=$(MURPHI_BUILD)/%.log)

# ------------------------------------------------------------------------------
# Broken variants
# ------------------------------------------------------------------------------

$(MURPHI_BUILD)/lcu_pipe_%.m: $(MURPHI_DIR)/lcu_pipe.m $(MURPHI_CASES)/lcu_pipe_%.patch
	@mkdir -p $(@D)
	patch --quiet --output=- $^ > $@.partial
	mv $@.partial $@

$(MURPHI_BUILD)/lcu_msgs_%.m: $(MURPHI_DIR)/lcu_msgs.m $(MURPHI_CASES)/lcu_msgs_%.patch
	@mkdir -p $(@D)
	patch --quiet --output=- $^ > $@.partial
	mv $@.partial $@

# ------------------------------------------------------------------------------
# Message model sized for the release path
# ------------------------------------------------------------------------------

# One-entry lanes never run out of store credits, because a lane's next store
# commits after the credit of the one before has come back. Two-entry lanes
# with one credit per link let a credit hold a release back. One load id,
# credit and queue entry and no rollback keep the run short; the full run
# keeps them.
$(MURPHI_BUILD)/lcu_msgs_release.m: $(MURPHI_DIR)/lcu_msgs.m
	@mkdir -p $(@D)
	sed -e 's/^  LANE_DEPTH   : 1;/  LANE_DEPTH   : 2;/' \
	    -e 's/^  ORDER_DEPTH  : 2;/  ORDER_DEPTH  : 4;/' \
	    -e 's/^  IDS          : 2;/  IDS          : 1;/' \
	    -e 's/^  LD_CREDITS   : 2;/  LD_CREDITS   : 1;/' \
	    -e 's/^  DQ_DEPTH     : 2;/  DQ_DEPTH     : 1;/' \
	    -e 's/^  ROLLBACKS    : 1;/  ROLLBACKS    : 0;/' $< > $@.partial
	test $$(grep -c -E '^  (LANE_DEPTH +: 2|ORDER_DEPTH +: 4|ST_CREDITS +: 1|IDS +: 1|LD_CREDITS +: 1|DQ_DEPTH +: 1|ROLLBACKS +: 0);' $@.partial) -eq 7
	mv $@.partial $@

# ------------------------------------------------------------------------------
# Generate, compile, run
# ------------------------------------------------------------------------------

MURPHI_RUMUR := $(RUMUR) --quiet --threads 4 --deadlock-detection stuttering

$(MURPHI_MODELS:%=$(MURPHI_BUILD)/%.c): $(MURPHI_BUILD)/%.c: $(MURPHI_DIR)/%.m murphi-force
	@mkdir -p $(@D)
	$(MURPHI_RUMUR) --output $@ $<

$(addprefix $(MURPHI_BUILD)/,$(MURPHI_SIZED:%=%.c) $(MURPHI_BROKEN:%=%.c)): $(MURPHI_BUILD)/%.c: $(MURPHI_BUILD)/%.m murphi-force
	$(MURPHI_RUMUR) --output $@ $<

$(addprefix $(MURPHI_BUILD)/,$(MURPHI_MODELS) $(MURPHI_SIZED) $(MURPHI_BROKEN)): %: %.c
	$(MURPHI_CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits 1 on a failed property, a deadlock or a cover never hit.
# A run that reaches the time-out, or ends without its summary line, also fails.
$(addprefix $(MURPHI_BUILD)/,$(MURPHI_MODELS:%=%.log) $(MURPHI_SIZED:%=%.log)): %.log: % murphi-force
	@echo "$(<F) -> $@"
	@status=0; timeout $(MURPHI_TIMEOUT) $< > $@ 2>&1 || status=$$?; \
	grep -E '^[[:space:]]+[0-9]+ states, ' $@ || true; \
	if [ $$status -eq 124 ]; then echo "$(<F): no result within $(MURPHI_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $@; then \
	  cause=$$(sed -n '/error trace for the error/{n;n;p;q;}' $@); \
	  if [ -n "$$cause" ]; then echo "$$cause"; else tail -n 5 $@; fi; \
	  echo "$(<F): model check failed, trace in $@"; exit 1; \
	fi

# A broken variant passes only when it stops on its expected failure. A pass,
# a time-out or any other failure fails.
$(MURPHI_BROKEN:%=$(MURPHI_BUILD)/%.log): %.log: % murphi-force
	@echo "$(<F) -> $@"
	@status=0; timeout $(MURPHI_TIMEOUT) $< > $@ 2>&1 || status=$$?; \
	grep -E '^[[:space:]]+[0-9]+ states, ' $@ || true; \
	if [ $$status -eq 124 ]; then echo "$(<F): no result within $(MURPHI_TIMEOUT) s"; exit 1; fi; \
	cause=$$(sed -n '/error trace for the error/{n;n;p;q;}' $@); \
	echo "$${cause:-no error found}"; \
	case "$$cause" in \
	  *"$(MURPHI_EXPECT_$(<F))"*) echo "$(<F): fails as expected, trace in $@" ;; \
	  *) echo "$(<F): expected to fail with '$(MURPHI_EXPECT_$(<F))', log in $@"; exit 1 ;; \
	esac
