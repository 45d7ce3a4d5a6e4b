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
MURPHI_BROKEN  := lcu_pipe_skid3

.PHONY: model model-broken murphi-force
murphi-force:

model: $(MURPHI_MODELS:%=$(MURPHI_BUILD)/%.log)

# Expected to fail: the check must reject the broken variant.
model-broken: $(MURPHI_BROKEN:%=$(MURPHI_BUILD)/%.log)

# ------------------------------------------------------------------------------
# Broken variant
# ------------------------------------------------------------------------------

$(MURPHI_BUILD)/lcu_pipe_skid3.m: $(MURPHI_DIR)/lcu_pipe.m $(MURPHI_CASES)/lcu_pipe_skid3.patch
	@mkdir -p $(@D)
	patch --quiet --output=- $^ > $@.partial
	mv $@.partial $@

# ------------------------------------------------------------------------------
# Generate, compile, run
# ------------------------------------------------------------------------------

MURPHI_RUMUR := $(RUMUR) --quiet --threads 4 --deadlock-detection stuttering

$(MURPHI_MODELS:%=$(MURPHI_BUILD)/%.c): $(MURPHI_BUILD)/%.c: $(MURPHI_DIR)/%.m murphi-force
	@mkdir -p $(@D)
	$(MURPHI_RUMUR) --output $@ $<

$(MURPHI_BROKEN:%=$(MURPHI_BUILD)/%.c): $(MURPHI_BUILD)/%.c: $(MURPHI_BUILD)/%.m murphi-force
	$(MURPHI_RUMUR) --output $@ $<

$(addprefix $(MURPHI_BUILD)/,$(MURPHI_MODELS) $(MURPHI_BROKEN)): %: %.c
	$(MURPHI_CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits 1 on a failed property or a deadlock. A run that
# reaches the time-out, or ends without its summary line, also fails.
$(addprefix $(MURPHI_BUILD)/,$(MURPHI_MODELS:%=%.log) $(MURPHI_BROKEN:%=%.log)): %.log: % murphi-force
	@echo "$(<F) -> $@"
	@status=0; timeout $(MURPHI_TIMEOUT) $< > $@ 2>&1 || status=$$?; \
	grep -E '^[[:space:]]+[0-9]+ states, ' $@ || true; \
	if [ $$status -eq 124 ]; then echo "$(<F): no result within $(MURPHI_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $@; then \
	  cause=$$(sed -n '/error trace for the error/{n;n;p;q;}' $@); \
	  if [ -n "$$cause" ]; then echo "$$cause"; else tail -n 5 $@; fi; \
	  echo "$(<F): model check failed, trace in $@"; exit 1; \
	fi
