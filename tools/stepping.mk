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
.PHONY: step-check step-ci
step-check: step-sources
	signoff run $(STEP_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/step_check

# CI: the patched copies build, the bench with the stepping's expectations passes on them, the
# erratum run holds A0's RTL to its erratum and the copies to the 8-cycle statement, and the ingress
# run holds both to the column stream with the final beat held.
step-ci: step-sources
	signoff run $(STEP_CONFIG) --only lock,design,bench -j 4 --out build/signoff/step_ci
	$(MAKE) --no-print-directory errata-a0 errata-step ingress-a0 ingress-step

# METAL ECO
# The connection stage rewires spare cells on the base's routed database and strips the changed
# nets, which the router draws again with every other wire held (tools/eco_route.mk). The final
# stage reads the spliced DEF back into a database for the views. Each step is redone when the
# contents of its inputs change.
STEP_LAYOUT_DIR := $(STEP_DIR)/layout
STEP_VIEWS_DIR := $(STEP_DIR)/views
STEP_CHECKS_DIR := $(STEP_DIR)/checks
STEP_SIGNOFF_OUT := build/signoff/$(STEP)
STEP_BASE_DIR := $(COMPACT_LAYOUT_DIR)
STEP_TOOL := laypnr -threads 4 -no_splash -exit
STEP_CONNECT := eco/$(STEP)/connect.tcl
STEP_FLOW_FILES := flow/lib/common.tcl flow/rsu/setup.tcl flow/rsu_compact/setup.tcl flow/rsu/route.tcl flow/rsu_compact/route.tcl

$(STEP_LAYOUT_DIR)/connect.sum: FORCE
	$(call content_stamp,$(STEP_BASE_DIR)/final.odb $(STEP_CONNECT) $(STEP_FLOW_FILES),connect)

$(STEP_LAYOUT_DIR)/connected.def $(STEP_LAYOUT_DIR)/changed_nets.txt &: $(STEP_LAYOUT_DIR)/connect.sum
	ECO_BASE_DIR=$(STEP_BASE_DIR) ECO_DIR=$(STEP_LAYOUT_DIR) LAYOUT_DIR=$(STEP_LAYOUT_DIR) LAYOUT_GRADE=$(COMPACT) \
	  $(STEP_TOOL) -log $(STEP_LAYOUT_DIR)/connect.log $(STEP_CONNECT)

$(STEP_LAYOUT_DIR)/route.sum: FORCE $(STEP_LAYOUT_DIR)/connected.def
	$(call content_stamp,$(STEP_LAYOUT_DIR)/connected.def $(STEP_LAYOUT_DIR)/changed_nets.txt $(STEP_BASE_DIR)/final.def \
	  flow/eco_route.tcl flow/eco_splice.py flow/eco_drc.tcl checks/wires_held.py $(STEP_FLOW_FILES),route)

$(STEP_LAYOUT_DIR)/routed.def: $(STEP_LAYOUT_DIR)/route.sum
	$(MAKE) --no-print-directory eco-route ECO_PATCHED_DEF=$(STEP_LAYOUT_DIR)/connected.def \
	  ECO_NETS=$(STEP_LAYOUT_DIR)/changed_nets.txt ECO_ROUTED_DEF=$@ ECO_BASE_DEF=$(STEP_BASE_DIR)/final.def

$(STEP_LAYOUT_DIR)/final.sum: FORCE $(STEP_LAYOUT_DIR)/routed.def
	$(call content_stamp,$(STEP_LAYOUT_DIR)/routed.def flow/eco_final.tcl flow/lib/clock.tcl flow/lib/report.tcl \
	  flow/rsu/clock.tcl flow/rsu_compact/clock.tcl $(COMPACT_SDC_FILES) $(STEP_FLOW_FILES),final)

$(STEP_LAYOUT_DIR)/final.odb $(STEP_LAYOUT_DIR)/final.def $(STEP_LAYOUT_DIR)/final.v $(STEP_LAYOUT_DIR)/final.rpt &: \
  $(STEP_LAYOUT_DIR)/final.sum
	ECO_ROUTED_DEF=$(STEP_LAYOUT_DIR)/routed.def LAYOUT_DIR=$(STEP_LAYOUT_DIR) LAYOUT_GRADE=$(COMPACT) \
	  LAYOUT_SDC=$(COMPACT_SDC) $(STEP_TOOL) -log $(STEP_LAYOUT_DIR)/final.log flow/eco_final.tcl

$(eval $(call gds_rules,$(STEP_LAYOUT_DIR)))

# HAND-OFF VIEWS
# The stepping keeps the base's constraints, so its views are timed against the base's files.
$(eval $(call view_rules,$(STEP_LAYOUT_DIR),$(STEP_VIEWS_DIR),$(COMPACT_SDC),$(COMPACT_SDC_FILES)))
STEP_VIEW_FILES := $(call view_files,$(STEP_LAYOUT_DIR),$(STEP_VIEWS_DIR),$(COMPACT_SDC),$(COMPACT_SDC_FILES))

.PHONY: step-eco step-gds step-views step-build
step-eco: $(STEP_LAYOUT_DIR)/final.odb
step-gds: $(STEP_LAYOUT_DIR)/final.gds
step-views: $(STEP_VIEW_FILES)
step-build: step-synth step-gds step-views

# SIGN-OFF
STEP_SIGNOFF_STEP = mkdir -p $(LANE_DIR); $(call signoff_slot,$(STEP_CONFIG) -j 4 --out $(STEP_SIGNOFF_OUT)); \
  $(MAKE) step-checks || status=1

.PHONY: step-signoff step-checks
step-signoff: step-build
	$(STEP_SIGNOFF_STEP); exit $$status

# The base's own checks on the stepping, the spares that its connections used, the erratum run on
# its RTL and netlist against the 8-cycle statement, the ingress run on both, and the hold left at the
# fast corner.
STEP_SPARES_USED := 8
step-checks:
	$(MAKE) --no-print-directory -f tools/checks.mk checks LAYOUT_DIR=$(STEP_LAYOUT_DIR) SIGNOFF_OUT=$(STEP_SIGNOFF_OUT) \
	  CHECKS_DIR=$(STEP_CHECKS_DIR) CHECK_SDC_DIR=constraints/$(COMPACT) UTILIZATION_PCT=62.4 \
	  UTILIZATION_LAYOUT_DIR=$(STEP_BASE_DIR) SPARES_PLAN=$(STEP_BASE_DIR)/spares.txt SPARES_USED=$(STEP_SPARES_USED) \
	  PINS_REFERENCE_LEF=$(VIEWS_DIR)/rsu.lef PINS_LEF=$(STEP_VIEWS_DIR)/rsu.lef PINS_OPTIONS=--order \
	  ERRATA_FILES="$(STEP_RTL_FILES)" ERRATA_REVISION=2 INGRESS_FILES="$(STEP_RTL_FILES)" INGRESS_REVISION=2 \
	  CHECK_TARGETS="check-utilization check-vt check-clock-slew check-scan check-xprop check-pins check-spares check-hold-reserve errata errata-gate ingress ingress-gate"

# PICTURE
# The base's unit picture with the nets that the ECO changed drawn over it.
$(STEP_LAYOUT_DIR)/final_units.png: $(STEP_LAYOUT_DIR)/final.def $(STEP_LAYOUT_DIR)/changed_nets.txt flow/picture_units.py
	python3 flow/picture_units.py $< $@ $(GDS_LEFS) --nets $(STEP_LAYOUT_DIR)/changed_nets.txt

.PHONY: step-picture
step-picture: $(STEP_LAYOUT_DIR)/final_units.png
