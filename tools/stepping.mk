# METAL STEPPING OF THE COMPACT DERIVATIVE
# rsu_compact_m1 is a metal-only ECO on the derivative's routed base layers. Its RTL and bench
# are the frozen files with the patches of eco/rsu_compact_m1 applied to copies under
# build/rsu_compact_m1/src, and its reference netlist is those copies synthesized as A0's RTL is.

STEP := rsu_compact_m1
STEP_DIR := build/$(STEP)
STEP_SRC := $(STEP_DIR)/src
STEP_SYNTH_DIR := $(STEP_DIR)/synth
STEP_CONFIG := signoff/$(STEP).toml
STEP_DESIGN := designs/$(STEP).json
STEP_PATCHES := eco/$(STEP)/rtl.patch eco/$(STEP)/tb.patch
STEP_FROZEN_SOURCES := $(sort $(wildcard rtl/*.sv rtl/macro_models/*.sv tb/*.sv tb/*.f))
STEP_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(STEP_DESIGN)"))["files"]))')
STEP_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(STEP_DESIGN)"))["bench"]["files"]))')

# PATCHED COPIES
# Redone when a frozen source or a patch changes; a patch that does not apply cleanly fails.
$(STEP_SRC)/inputs.sha256: FORCE
	$(call content_stamp,$(STEP_FROZEN_SOURCES) $(STEP_PATCHES),patch -p1)

$(STEP_RTL_FILES) $(STEP_BENCH_FILES) &: $(STEP_SRC)/inputs.sha256
	rm -rf $(STEP_SRC)/rtl $(STEP_SRC)/tb $(STEP_SRC)/work
	mkdir -p $(STEP_SRC)/work
	cp -r rtl tb $(STEP_SRC)/work/
	for patch in $(STEP_PATCHES); do patch -p1 --forward --no-backup-if-mismatch -d $(STEP_SRC)/work < $$patch || exit 1; done
	mv $(STEP_SRC)/work/rtl $(STEP_SRC)/work/tb $(STEP_SRC)/
	rm -rf $(STEP_SRC)/work

.PHONY: step-sources
step-sources: $(STEP_RTL_FILES) $(STEP_BENCH_FILES)

# REFERENCE NETLIST
# The stepping changes no constraint, so the copies are synthesized under A0's.
$(eval $(call synth_rules,$(STEP_SYNTH_DIR),$(STEP_RTL_FILES)))
$(eval $(call eqcheck_rules,step-equivalence,$(STEP_SYNTH_DIR)/rsu.v,$(STEP_SYNTH_DIR)/eqcheck,$(STEP_SYNTH_DIR)))

.PHONY: step-synth
step-synth: $(STEP_SYNTH_DIR)/rsu.v $(STEP_SYNTH_DIR)/rsu.ref.v

# FUNCTION CHECKS
.PHONY: step-check
step-check: step-sources
	signoff run $(STEP_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/step_check
