# COMPACT DERIVATIVE
# A0's netlist under the derivative's constraints (constraints/rsu_compact) and layout
# settings (flow/rsu_compact), laid out in the smaller outline. Every result stands under
# build/rsu_compact. The layout stages are A0's rules, run by a second make with the
# derivative's folders, constraints and settings.

COMPACT := rsu_compact
COMPACT_DIR := build/$(COMPACT)
COMPACT_LAYOUT_DIR := $(COMPACT_DIR)/layout
COMPACT_VIEWS_DIR := $(COMPACT_DIR)/views
COMPACT_CHECKS_DIR := $(COMPACT_DIR)/checks
COMPACT_SDC := constraints/$(COMPACT)/func.sdc
COMPACT_SDC_FILES := $(wildcard constraints/*.sdc) $(wildcard constraints/$(COMPACT)/*.sdc)
COMPACT_CONFIG := signoff/$(COMPACT).toml
COMPACT_SIGNOFF_OUT := build/signoff/$(COMPACT)

# The derivative keeps A0's netlist: the RTL, the clock and the cell area that sized the
# outline are A0's, and the area it saves comes from the layout's repair. The layout reads a
# copy, whose rule only the top make holds, so that the derivative's second make never looks
# at A0's synthesis while A0's lane runs beside it.
COMPACT_NETLIST := $(COMPACT_DIR)/synth/rsu.v
ifeq ($(LAYOUT_GRADE),)
$(COMPACT_NETLIST): $(SYNTH_DIR)/rsu.v
	@mkdir -p $(@D)
	cp $< $@
endif

# LAYOUT
# Hold repair pads no end that meets the derivative's margin (flow/rsu_compact/clock.tcl).
COMPACT_HOLD_OPTIONS := -hold_missed_only

# The derivative takes A0's pins in A0's order on A0's edges, moved to the shorter edges.
COMPACT_PIN_SOURCE := $(LAYOUT_DIR)/pdn.def

# Every stage of the derivative runs on 4 threads, so that it fits beside A0 and the grade.
COMPACT_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(COMPACT_LAYOUT_DIR) LAYOUT_NETLIST=$(COMPACT_NETLIST) \
  LAYOUT_SDC=$(COMPACT_SDC) LAYOUT_GRADE=$(COMPACT) VIEWS_DIR=$(COMPACT_VIEWS_DIR) VIEW_SDC_FILES="$(COMPACT_SDC_FILES)" \
  LAYOUT_HOLD_OPTIONS="$(COMPACT_HOLD_OPTIONS)" LAYOUT_PIN_SOURCE=$(COMPACT_PIN_SOURCE) LAYOUT_FINAL_START=port_hold_trim LAYOUT_TRIM_FROM=hold_mend_again \
  LAYOUT_THREADS=4

COMPACT_LAYOUT_TARGETS := compact-floorplan compact-global-place compact-place compact-cts compact-global-route \
  compact-route compact-final compact-gds compact-views compact-layout-ir compact-layout-unit-picture \
  compact-congestion-map compact-layout-final-picture compact-layout-picture

.PHONY: $(COMPACT_LAYOUT_TARGETS) compact-power-sources compact-layout-check
$(COMPACT_LAYOUT_TARGETS): $(COMPACT_NETLIST) $(COMPACT_PIN_SOURCE)
	$(COMPACT_MAKE) $(patsubst compact-%,%,$@)

compact-power-sources: $(COMPACT_NETLIST) $(COMPACT_PIN_SOURCE)
	$(COMPACT_MAKE) $(COMPACT_LAYOUT_DIR)/power_sources.toml

# The floorplan check with the derivative's settings and targets.
COMPACT_LAYOUT_CHECK_OPTIONS := --utilization 0.624 --band-density 0.60
compact-layout-check: $(COMPACT_NETLIST) $(COMPACT_PIN_SOURCE)
	$(COMPACT_MAKE) layout-check LAYOUT_CHECK_OPTIONS="$(COMPACT_LAYOUT_CHECK_OPTIONS)"

$(eval $(call eqcheck_rules,compact-equivalence-placed,$(COMPACT_LAYOUT_DIR)/placed.v,$(COMPACT_LAYOUT_DIR)/eqcheck,$(SYNTH_DIR)))

# SIGN-OFF
.PHONY: compact-check compact-early compact-signoff compact-checks compact-ci
compact-check:
	signoff run $(COMPACT_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/compact_check

compact-early: compact-place
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_LAYOUT_DIR)/placed.def -j 4 --out build/signoff/compact_early

# Layout to GDS and views in one second make, then the command and the own checks, which
# run even when the command fails.
.PHONY: compact-build
compact-build: $(COMPACT_NETLIST) equivalence $(COMPACT_PIN_SOURCE)
	$(COMPACT_MAKE) gds views $(COMPACT_LAYOUT_DIR)/power_sources.toml

COMPACT_SIGNOFF_STEP = mkdir -p $(LANE_DIR); $(call signoff_slot,$(COMPACT_CONFIG) -j 4 --out $(COMPACT_SIGNOFF_OUT)); \
  $(MAKE) compact-checks || status=1

compact-signoff: compact-build
	$(COMPACT_SIGNOFF_STEP); exit $$status

# The own checks of tools/checks.mk on the derivative's layout, sign-off files and constraints,
# and the derivative's pins against A0's: the same edges, layers and order.
compact-checks:
	$(MAKE) --no-print-directory -f tools/checks.mk checks LAYOUT_DIR=$(COMPACT_LAYOUT_DIR) SIGNOFF_OUT=$(COMPACT_SIGNOFF_OUT) \
	  CHECKS_DIR=$(COMPACT_CHECKS_DIR) CHECK_SDC_DIR=constraints/$(COMPACT) UTILIZATION_PCT=62.4 \
	  PINS_REFERENCE_LEF=$(VIEWS_DIR)/rsu.lef PINS_LEF=$(COMPACT_VIEWS_DIR)/rsu.lef PINS_OPTIONS=--order \
	  CHECK_TARGETS="check-utilization check-vt check-clock-slew check-scan check-xprop check-pins check-spares check-hold-reserve errata errata-gate ingress ingress-gate"

# CI: the derivative's function checks, placement with its stops and the proof of the placed
# netlist, the floorplan check and the early sign-off on the placed DEF.
compact-ci: compact-check compact-place compact-equivalence-placed compact-layout-check compact-early
