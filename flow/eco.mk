# ------------------------------------------------------------------------------
# eco.mk : patched RTL copy of the ECO revision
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
