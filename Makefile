SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

# SOURCES
# design.json is the one list of RTL files, package first.
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_SDC := constraints/func.sdc
SIGNOFF_CONFIG := signoff/rsu.toml

# CONTENT STAMPS
# $(call content_stamp,FILES,TEXT) rewrites the target only when the contents of FILES or TEXT change,
# so a stage is redone for a real change and never for a new date alone.
define content_stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } > $@.tmp
@if cmp -s $@.tmp $@; then rm -f $@.tmp; else mv -f $@.tmp $@; echo "changed: $@"; fi
endef

.PHONY: FORCE
FORCE:

# SYNTHESIS AND EQUIVALENCE
include tools/synth.mk

# LAYOUT
# tools/layout.mk gives floorplan to GDS and the hand-off views, with build/layout/placed.def,
# build/layout/final.def and build/layout/final.gds as its results.
ifneq ($(wildcard tools/layout.mk),)
include tools/layout.mk
# tools/eco.mk gives the B0 ECO on the routed A0 database, with build/eco/final.def and
# build/eco/final.gds as its results, and B0's views and own checks.
include tools/eco.mk
else
LAYOUT_TARGETS := floorplan place cts route layout views
.PHONY: $(LAYOUT_TARGETS)
$(LAYOUT_TARGETS):
	@echo "$@: the layout flow is not in this checkout yet"; exit 1
endif

# OWN CHECKS
include tools/checks.mk

# 1.2 GHZ SPEED GRADE
# tools/grade.mk builds the grade under build/rsu_1200 with A0's rules.
include tools/grade.mk

# COMPACT DERIVATIVE
# tools/compact.mk lays out A0's netlist in the smaller outline under build/rsu_compact.
include tools/compact.mk

# METAL STEPPING
# tools/stepping.mk builds the stepping's patched sources, reference netlist and ECO under build/rsu_compact_m1.
include tools/stepping.mk
# tools/eco_route.mk routes a metal ECO's changed nets with every other wire held.
include tools/eco_route.mk

# SIGN-OFF
.PHONY: check early signoff signoff-b0 ci
check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/check

# Constraints, exceptions and taps on the placed DEF.
early: place
	signoff run $(SIGNOFF_CONFIG) --early build/layout/placed.def -j 4 --out build/signoff/early

# Every result from the committed files: netlists and their proofs, layouts to GDS, the views, then the
# sign-off command and the project's own checks for each configuration. Four lanes run side by side: A0
# then B0 (the ECO starts from A0's routed database and reads A0's sign-off), the compact derivative's
# base layers, its metal stepping once the base is routed, and the 1.2 GHz grade, whose layout starts once
# A0's routed database stands. Every layout keeps its own folders and pinned thread counts. Each sign-off
# run takes one of two slots, so that at most two share the memory. Each lane writes its status; in each
# the checks run even when the command fails, and the target fails if any lane failed or did not run.
# A working run records its figures (--record); a release gives SIGNOFF_FLAGS=--release, which holds
# every configuration to the release bars and to the committed record.
LANE_DIR := build/signoff/lanes
SIGNOFF_FLAGS ?= --record
LANES := a0-b0 compact-build compact step grade-build grade

# $(call signoff_slot,ARGUMENTS) runs the command in the first free slot and leaves its status in $$status.
signoff_slot = while :; do for slot in 0 1; do \
  flock -n -E 75 $(LANE_DIR)/slot$$slot signoff run $(1) $(SIGNOFF_FLAGS); status=$$?; [ $$status = 75 ] || break 2; \
  done; sleep 30; done

signoff: synth equivalence $(LAYOUT_DIR)/pdn.def
	@rm -rf $(LANE_DIR); mkdir -p $(LANE_DIR); start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j 4 --output-sync=line lane-a0-b0 lane-compact lane-step lane-grade; \
	status=0; for lane in $(LANES); do \
	  result=$$(cat $(LANE_DIR)/$$lane 2>/dev/null || echo "not run"); echo "lane $$lane: $$result"; \
	  [ "$$result" = 0 ] || status=1; \
	done; \
	echo "make signoff: $$(( ($$(date +%s) - start) / 60 )) minutes in the lanes, status $$status"; exit $$status

.PHONY: lane-a0-b0 lane-compact-build lane-compact lane-step lane-grade-build lane-grade
lane-a0-b0: synth equivalence gds views $(LAYOUT_DIR)/power_sources.toml
	$(call signoff_slot,$(SIGNOFF_CONFIG) -j 4); $(MAKE) checks || status=1; \
	  $(MAKE) signoff-b0 || status=1; echo $$status > $(LANE_DIR)/a0-b0

# The derivative's second make reads the copy of A0's netlist that this make writes.
lane-compact-build: $(COMPACT_NETLIST) equivalence $(COMPACT_PIN_SOURCE)
	status=0; $(COMPACT_MAKE) gds views $(COMPACT_LAYOUT_DIR)/power_sources.toml || status=1; \
	  echo $$status > $(LANE_DIR)/compact-build

lane-compact: lane-compact-build
	status=$$(cat $(LANE_DIR)/compact-build); if [ $$status = 0 ]; then $(COMPACT_SIGNOFF_STEP); fi; \
	  echo $$status > $(LANE_DIR)/compact

# The stepping's reference netlist is made beside the base's layout, and its ECO on the base's routed database.
lane-step: lane-compact-build step-synth step-equivalence
	status=$$(cat $(LANE_DIR)/compact-build); if [ $$status = 0 ]; then $(MAKE) step-build || status=1; fi; \
	  if [ $$status = 0 ]; then $(STEP_SIGNOFF_STEP); fi; echo $$status > $(LANE_DIR)/step

lane-grade-build: grade-synth grade-equivalence $(GRADE_PIN_SOURCE) | $(LAYOUT_DIR)/final.odb
	status=0; $(GRADE_MAKE) gds views $(GRADE_LAYOUT_DIR)/power_sources.toml || status=1; \
	  echo $$status > $(LANE_DIR)/grade-build

lane-grade: lane-grade-build
	status=$$(cat $(LANE_DIR)/grade-build); if [ $$status = 0 ]; then $(GRADE_SIGNOFF_STEP); fi; \
	  echo $$status > $(LANE_DIR)/grade

# B0: the ECO on the routed A0 database and its views, then the command on B0's own configuration
# and the own checks on B0. A0's sign-off must have run first, since round 1 reads its parasitics.
signoff-b0: eco views-b0
	@mkdir -p $(LANE_DIR)
	$(call signoff_slot,signoff/rsu_b0.toml -j 4 --out $(B0_SIGNOFF_OUT)); $(MAKE) checks-b0 || status=1; exit $$status

# CI: the function checks, synthesis and its proof, placement with its stops, the proof of the placed
# netlist, the floorplan check and the early sign-off on the placed DEF, for A0, the grade and the
# compact derivative's base layers, and the stepping's patched copies with their bench run, with the
# erratum and ingress runs on A0's RTL and on the copies.
ci: check synth equivalence place equivalence-placed layout-check early grade-ci compact-ci step-ci

# BOUNDARY ARCS
# The hold and clock-to-output arcs of each revision's Liberty views, worst bit of each bus, for the
# integration notes. It reads views that make signoff has built and fails where one is missing.
VIEW_ARC_FOLDERS := build/views build/views_b0 build/rsu_1200/views build/rsu_compact/views build/rsu_compact_m1/views
.PHONY: view-arcs
view-arcs:
	@for folder in $(VIEW_ARC_FOLDERS); do echo "$$folder"; python3 checks/view_arcs.py $$folder || exit 1; done

.PHONY: clean
clean:
	rm -rf $(SYNTH_DIR) build/signoff
