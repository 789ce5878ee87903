# B0 ECO
# The hold and transition ECO of B0 runs in rounds on a copy of the routed A0 database.
# Round 1 is judged on the A0 sign-off's parasitics, every later round on those of the
# round before, extracted from its DEF as sign-off extracts (eco/extract.tcl). A last
# session repairs nothing and fails while a net or end of B0's rules is still open.

ECO_DIR ?= build/eco
ECO_A0_ODB ?= $(LAYOUT_DIR)/final.odb
ECO_A0_DEF ?= $(LAYOUT_DIR)/final.def
ECO_A0_SIGNOFF ?= build/signoff/rsu
ECO_A0_SPEF_SLOW ?= $(ECO_A0_SIGNOFF)/parasitics/SS.spef
ECO_A0_SPEF_FAST ?= $(ECO_A0_SIGNOFF)/parasitics/FF.spef
ECO_A0_REPORT ?= $(ECO_A0_SIGNOFF)/report.json
ECO_ROUNDS ?= 3
ECO_THREADS ?= 4
ECO_TOOL ?= laypnr -threads $(ECO_THREADS) -no_splash -exit
EXTRACT_TOOL ?= openroad -no_splash -no_init -threads 1 -exit
B0_SDC := constraints/b0/func.sdc constraints/b0/shift.sdc
ECO_INPUTS := eco/b0.tcl $(B0_SDC) $(wildcard constraints/*.sdc) $(LAYOUT_COMMON) $(LATE_COMMON)

# A0 COPY
# The A0 sign-off's parasitics serve round 1 only if that sign-off judged this very DEF.
$(ECO_DIR)/a0.sum: layout-always $(ECO_A0_ODB) $(ECO_A0_DEF) $(ECO_A0_REPORT)
	@mkdir -p $(ECO_DIR)
	@sha256sum $(filter-out layout-always,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/a0.odb: $(ECO_DIR)/a0.sum
	python3 -c 'import json, sys; sys.exit(sys.argv[2] not in json.load(open(sys.argv[1]))["inputs"].values())' \
	  $(ECO_A0_REPORT) $$(sha256sum < $(ECO_A0_DEF) | cut -d' ' -f1) \
	  || { echo "eco: $(ECO_A0_REPORT) is not the sign-off of $(ECO_A0_DEF)"; exit 1; }
	cp $(ECO_A0_ODB) $@

# ROUNDS
# $(call eco_round,N,START,SPEF_SLOW,SPEF_FAST)
define eco_round
$(ECO_DIR)/round$(1)/round.sum: layout-always $(2) $(3) $(4) $(ECO_INPUTS)
	@mkdir -p $(ECO_DIR)/round$(1)
	@sha256sum $(2) $(3) $(4) $(ECO_INPUTS) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(ECO_DIR)/round$(1)/final.odb $(ECO_DIR)/round$(1)/final.def $(ECO_DIR)/round$(1)/final.v &: $(ECO_DIR)/round$(1)/round.sum
	LAYOUT_DIR=$(ECO_DIR)/round$(1) ECO_ROUND=$(1) ECO_REPAIR=1 ECO_START=$(2) \
	  ECO_SPEF_SLOW=$(3) ECO_SPEF_FAST=$(4) $(ECO_TOOL) -log $(ECO_DIR)/round$(1)/eco.log eco/b0.tcl

$(ECO_DIR)/round$(1)/final.spef: $(ECO_DIR)/round$(1)/final.def eco/extract.tcl
	ECO_DEF=$$< ECO_SPEF=$$@.tmp $(EXTRACT_TOOL) eco/extract.tcl > $(ECO_DIR)/round$(1)/extract.log 2>&1 \
	  || { tail -5 $(ECO_DIR)/round$(1)/extract.log; exit 1; }
	mv -f $$@.tmp $$@
endef

$(eval $(call eco_round,1,$(ECO_DIR)/a0.odb,$(ECO_A0_SPEF_SLOW),$(ECO_A0_SPEF_FAST)))
eco_previous = $(ECO_DIR)/round$(shell expr $(1) - 1)
$(foreach round,$(wordlist 2,$(ECO_ROUNDS),1 2 3 4 5 6 7 8 9),$(eval $(call eco_round,$(round),$(call \
  eco_previous,$(round))/final.odb,$(call eco_previous,$(round))/final.spef,$(call eco_previous,$(round))/final.spef)))

ECO_LAST := $(ECO_DIR)/round$(ECO_ROUNDS)

# RESULT
$(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v &: $(ECO_LAST)/final.odb $(ECO_LAST)/final.def $(ECO_LAST)/final.v
	cp $(ECO_LAST)/final.odb $(ECO_LAST)/final.def $(ECO_LAST)/final.v $(ECO_DIR)/

$(eval $(call gds_rules,$(ECO_DIR)))

# The last round's result on its own extraction, against every rule of B0.
$(ECO_DIR)/eco_check.rpt: $(ECO_LAST)/final.odb $(ECO_LAST)/final.spef $(ECO_INPUTS)
	@mkdir -p $(ECO_DIR)/check
	LAYOUT_DIR=$(ECO_DIR)/check ECO_ROUND=$(ECO_ROUNDS) ECO_REPAIR=0 ECO_START=$(ECO_LAST)/final.odb \
	  ECO_SPEF_SLOW=$(ECO_LAST)/final.spef ECO_SPEF_FAST=$(ECO_LAST)/final.spef \
	  $(ECO_TOOL) -log $(ECO_DIR)/check/eco.log eco/b0.tcl
	cp $(ECO_DIR)/check/eco_check.rpt $@

# B0 HAND-OFF VIEWS
# A0's view rules on the ECO database. B0's mode files source A0's, so both sets are
# prerequisites of its constraint views.
B0_VIEWS_DIR ?= build/views_b0
B0_SDC_FILES := $(wildcard constraints/*.sdc) $(B0_SDC)
$(eval $(call view_rules,$(ECO_DIR),$(B0_VIEWS_DIR),constraints/b0/func.sdc,$(B0_SDC_FILES)))

# B0 OWN CHECKS
# The project's checks of tools/checks.mk on B0's layout, the files of B0's sign-off and
# B0's constraints, with the count of cells moved from A0. The include is run alone, so
# that no layout rule takes B0's folder for A0's.
B0_SIGNOFF_OUT ?= build/signoff/rsu_b0
B0_CHECKS_DIR ?= build/checks_b0

.PHONY: eco eco-gds eco-check views-b0 checks-b0
eco: $(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.gds $(ECO_DIR)/eco_check.rpt
eco-gds: $(ECO_DIR)/final.gds
eco-check: $(ECO_DIR)/eco_check.rpt
views-b0: $(call view_files,$(ECO_DIR),$(B0_VIEWS_DIR),constraints/b0/func.sdc,$(B0_SDC_FILES))

checks-b0:
	$(MAKE) --no-print-directory -f tools/checks.mk checks LAYOUT_DIR=$(ECO_DIR) SIGNOFF_OUT=$(B0_SIGNOFF_OUT) \
	  CHECKS_DIR=$(B0_CHECKS_DIR) CHECK_SDC_DIR=constraints/b0 CELLS_MOVED_START=$(ECO_A0_DEF) \
	  CHECK_TARGETS="check-vt check-clock-slew check-scan check-xprop check-cells-moved errata errata-gate ingress ingress-gate"
