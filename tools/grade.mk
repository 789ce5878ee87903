# 1.2 GHZ SPEED GRADE
# A0's RTL under the grade's constraints (constraints/rsu_1200) and layout settings
# (flow/rsu_1200), synthesized at high effort and laid out in A0's outline. Every
# result stands under build/rsu_1200. The layout stages are A0's rules, run by a
# second make with the grade's folders, netlist, constraints and settings.

GRADE := rsu_1200
GRADE_DIR := build/$(GRADE)
GRADE_SYNTH_DIR := $(GRADE_DIR)/synth
GRADE_LAYOUT_DIR := $(GRADE_DIR)/layout
GRADE_VIEWS_DIR := $(GRADE_DIR)/views
GRADE_CHECKS_DIR := $(GRADE_DIR)/checks
GRADE_SDC := constraints/$(GRADE)/func.sdc
GRADE_SDC_FILES := $(wildcard constraints/$(GRADE)/*.sdc)
GRADE_CONFIG := signoff/$(GRADE).toml
GRADE_SIGNOFF_OUT := build/signoff/$(GRADE)

# More effort took placed setup from -75 to -43 ps (runs/speed_1200.rst).
GRADE_EFFORT := high

# SYNTHESIS AND EQUIVALENCE
$(eval $(call synth_rules,$(GRADE_SYNTH_DIR),$(RTL_FILES),$(GRADE_SDC),$(GRADE_SDC_FILES),$(GRADE_EFFORT)))
$(eval $(call eqcheck_rules,grade-equivalence,$(GRADE_SYNTH_DIR)/rsu.v,$(GRADE_SYNTH_DIR)/eqcheck,$(GRADE_SYNTH_DIR)))
$(eval $(call eqcheck_rules,grade-equivalence-placed,$(GRADE_LAYOUT_DIR)/placed.v,$(GRADE_LAYOUT_DIR)/eqcheck,$(GRADE_SYNTH_DIR)))

.PHONY: grade-synth
grade-synth: $(GRADE_SYNTH_DIR)/rsu.v $(GRADE_SYNTH_DIR)/rsu.ref.v

# LAYOUT
# Hold repair pads no end that meets the grade's margin (flow/rsu_1200/clock.tcl).
GRADE_HOLD_OPTIONS := -hold_missed_only

# The grade takes A0's pins as A0's grid stage leaves them, so that it drops into A0's place.
GRADE_PIN_SOURCE := $(LAYOUT_DIR)/pdn.def

GRADE_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(GRADE_LAYOUT_DIR) LAYOUT_NETLIST=$(GRADE_SYNTH_DIR)/rsu.v \
  LAYOUT_SDC=$(GRADE_SDC) LAYOUT_GRADE=$(GRADE) VIEWS_DIR=$(GRADE_VIEWS_DIR) VIEW_SDC_FILES="$(GRADE_SDC_FILES)" \
  LAYOUT_HOLD_OPTIONS="$(GRADE_HOLD_OPTIONS)" LAYOUT_PIN_SOURCE=$(GRADE_PIN_SOURCE) LAYOUT_FINAL_START=port_hold_trim

GRADE_LAYOUT_TARGETS := grade-global-place grade-place grade-cts grade-global-route grade-route grade-final grade-gds \
  grade-views grade-layout-unit-picture grade-congestion-map grade-layout-final-picture

.PHONY: $(GRADE_LAYOUT_TARGETS) grade-power-sources grade-layout-check
$(GRADE_LAYOUT_TARGETS): grade-synth $(GRADE_PIN_SOURCE)
	$(GRADE_MAKE) $(patsubst grade-%,%,$@)

# The grade's starting utilization in A0's outline follows its netlist (flow/rsu_1200/setup.tcl).
GRADE_UTILIZATION_PCT := 56.5
grade-layout-check: grade-synth $(GRADE_PIN_SOURCE)
	$(GRADE_MAKE) layout-check LAYOUT_CHECK_OPTIONS="--utilization 0.565"

grade-power-sources: grade-synth $(GRADE_PIN_SOURCE)
	$(GRADE_MAKE) $(GRADE_LAYOUT_DIR)/power_sources.toml

# SIGN-OFF
.PHONY: grade-check grade-early grade-signoff grade-checks grade-ci
grade-check:
	signoff run $(GRADE_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/grade_check

grade-early: grade-place
	signoff run $(GRADE_CONFIG) --early $(GRADE_LAYOUT_DIR)/placed.def -j 4 --out build/signoff/grade_early

# The netlist and its proof, layout to GDS and views in one second make (so that make -j never
# runs two of them on one folder), then the command and the own checks, which run even when the
# command fails.
.PHONY: grade-build
grade-build: grade-synth grade-equivalence $(GRADE_PIN_SOURCE)
	$(GRADE_MAKE) gds views $(GRADE_LAYOUT_DIR)/power_sources.toml

GRADE_SIGNOFF_STEP = mkdir -p $(LANE_DIR); $(call signoff_slot,$(GRADE_CONFIG) -j 4 --out $(GRADE_SIGNOFF_OUT)); \
  $(MAKE) grade-checks || status=1

grade-signoff: grade-build
	$(GRADE_SIGNOFF_STEP); exit $$status

# The own checks of tools/checks.mk on the grade's layout, sign-off files and constraints,
# and the grade's pins against A0's.
grade-checks:
	$(MAKE) --no-print-directory -f tools/checks.mk checks LAYOUT_DIR=$(GRADE_LAYOUT_DIR) SIGNOFF_OUT=$(GRADE_SIGNOFF_OUT) \
	  CHECKS_DIR=$(GRADE_CHECKS_DIR) CHECK_SDC_DIR=constraints/$(GRADE) PINS_REFERENCE_LEF=$(VIEWS_DIR)/rsu.lef \
	  PINS_LEF=$(GRADE_VIEWS_DIR)/rsu.lef UTILIZATION_PCT=$(GRADE_UTILIZATION_PCT) \
	  CHECK_TARGETS="check-utilization check-vt check-clock-slew check-scan check-xprop check-pins errata errata-gate ingress ingress-gate"

# CI: the grade's function checks, synthesis and its proof, placement with its stops and proof,
# the floorplan check and the early sign-off on the placed DEF.
grade-ci: grade-check grade-synth grade-equivalence grade-place grade-equivalence-placed grade-layout-check grade-early
