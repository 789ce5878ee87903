# PROJECT CHECKS
# Run after the sign-off command, on the final layout and the files that it wrote.

LAYOUT_DIR ?= build/layout
SIGNOFF_OUT ?= build/signoff/rsu
CHECKS_DIR ?= build/checks
CHECK_SDC_DIR ?= constraints
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

CHECK_KIT := $(FLOW_HOME)/platforms/asap7
CHECK_LEFS := $(CHECK_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(CHECK_KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(CHECK_KIT)/lef/fakeram_256x128.lef $(CHECK_KIT)/lef/fakeram7_64x256.lef
CHECK_MACRO_LIBERTY := $(CHECK_KIT)/lib/NLDM/fakeram_256x128.lib $(CHECK_KIT)/lib/NLDM/fakeram7_64x256.lib
CHECK_MACRO_MODELS := rtl/macro_models/fakeram_256x128.sv rtl/macro_models/fakeram7_64x256.sv

# TARGETS
CLOCK_SLEW_LIMIT_PS := 100
CHECK_MODES := func shift
CHECK_CORNERS := SS TT FF
SLVT_MAX_PCT := 28
HOLD_AREA_MAX_PCT := 8
UTILIZATION_PCT := 56
UTILIZATION_TOLERANCE_PCT := 0.5

# The router's hold repair names each buffer and delay cell it inserts hold<N>.
HOLD_BUFFER_PREFIX := hold

# TOOLS
# One thread each, in the order given.
OPENROAD_RUN := openroad -no_init -threads 1 -exit
CHECK_SIMULATE := poppy sim -nospecify --timescale 1ns/1ps --threads 1 --build-threads 1 --seed 1 -f {files} --top {top}

.PHONY: checks check-clock-slew check-vt check-utilization check-scan check-xprop check-xprop-rtl check-cells-moved check-probes
.PHONY: check-spares check-hold-reserve

CHECK_TARGETS ?= check-utilization check-vt check-clock-slew check-scan check-xprop check-xprop-rtl check-probes errata errata-gate ingress ingress-gate

# ERRATUM RUN
include tools/errata.mk

# INGRESS RUN
include tools/ingress.mk

# Every check runs, so that each prints its figures, and the target fails if one failed.
checks:
	@status=0; \
	for target in $(CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || { status=1; failed="$$failed $$target"; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "checks: FAIL:$$failed"; else echo "checks: PASS"; fi; \
	exit $$status

# CLOCK SLEW, SKEW AND INSERTION DELAY
# Sign-off's own database and the parasitics it extracted from it, so that the net names agree.
check-clock-slew:
	@mkdir -p $(CHECKS_DIR)/clock_slew
	@status=0; \
	for mode in $(CHECK_MODES); do \
	  for corner in $(CHECK_CORNERS); do \
	    log=$(CHECKS_DIR)/clock_slew/$$mode.$$corner.log; \
	    CHECK_LAYOUT=$(SIGNOFF_OUT)/layout/final.odb \
	    CHECK_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef \
	    CHECK_MODE=$$mode CHECK_SDC=$(CHECK_SDC_DIR)/$$mode.sdc CHECK_CORNER=$$corner \
	    CHECK_MACRO_LIBS="$(CHECK_MACRO_LIBERTY)" CHECK_WORK=$(CHECKS_DIR)/clock_slew/liberty \
	    CHECK_LIMIT_PS=$(CLOCK_SLEW_LIMIT_PS) \
	      $(OPENROAD_RUN) checks/clock_slew.tcl > $$log 2>&1 || status=1; \
	    grep -E '^(clock|  [0-9])' $$log || echo "clock slew: no result, see $$log"; \
	  done; \
	done; \
	exit $$status

# VT MIX AND HOLD BUFFERS
check-vt:
	python3 checks/vt_mix.py $(LAYOUT_DIR)/final.def $(addprefix --lef ,$(CHECK_LEFS)) \
	  --hold-prefix $(HOLD_BUFFER_PREFIX) --max-slvt-pct $(SLVT_MAX_PCT) --max-hold-pct $(HOLD_AREA_MAX_PCT)

# STARTING UTILIZATION
# A metal stepping has no floorplan of its own and names its base's (UTILIZATION_LAYOUT_DIR).
UTILIZATION_LAYOUT_DIR ?= $(LAYOUT_DIR)
check-utilization:
	python3 checks/utilization.py $(UTILIZATION_LAYOUT_DIR)/floorplan_utilization.txt \
	  --target-pct $(UTILIZATION_PCT) --tolerance-pct $(UTILIZATION_TOLERANCE_PCT)

# FINAL NETLIST
$(CHECKS_DIR)/final.v: $(LAYOUT_DIR)/final.def checks/netlist.tcl
	@mkdir -p $(@D)
	CHECK_LEFS="$(CHECK_LEFS)" CHECK_LAYOUT=$< CHECK_NETLIST=$@.tmp \
	  $(OPENROAD_RUN) checks/netlist.tcl > $(CHECKS_DIR)/netlist.log 2>&1 || { tail -5 $(CHECKS_DIR)/netlist.log; exit 1; }
	mv -f $@.tmp $@

# SCAN SHIFT
check-scan: $(CHECKS_DIR)/final.v
	CHECK_SIMULATE='$(CHECK_SIMULATE)' python3 checks/scan_shift.py $< --top rsu \
	  $(addprefix --lef ,$(CHECK_LEFS)) $(addprefix --model ,$(CHECK_MACRO_MODELS)) --work $(CHECKS_DIR)/scan

# FOUR-STATE RESET RUN
check-xprop: $(CHECKS_DIR)/final.v
	CHECK_SIMULATE='$(CHECK_SIMULATE)' python3 checks/xprop.py $< --label netlist \
	  $(addprefix --model ,$(CHECK_MACRO_MODELS)) --work $(CHECKS_DIR)/xprop

check-xprop-rtl:
	CHECK_SIMULATE='$(CHECK_SIMULATE)' python3 checks/xprop.py $(RTL_FILES) --label rtl \
	  $(addprefix --model ,$(CHECK_MACRO_MODELS)) --work $(CHECKS_DIR)/xprop

# SPARE CELLS
# Every planned spare stands in the final layout, tied and open, or among the few that a metal
# stepping has connected (SPARES_USED).
SPARES_PLAN ?= $(LAYOUT_DIR)/spares.txt
SPARES_USED ?= 0
check-spares:
	python3 checks/spares.py $(SPARES_PLAN) $(LAYOUT_DIR)/final.def --max-used $(SPARES_USED)

# HOLD RESERVE AT THE FAST CORNER
# Worst hold of the ends launched inside the block and of those launched at input ports, in
# sign-off's database and fast-corner parasitics, in each mode.
HOLD_INSIDE_PS ?= 7
HOLD_PORT_PS ?= 3
check-hold-reserve:
	@mkdir -p $(CHECKS_DIR)/hold_reserve
	@status=0; \
	for mode in $(CHECK_MODES); do \
	  log=$(CHECKS_DIR)/hold_reserve/$$mode.log; \
	  CHECK_LAYOUT=$(SIGNOFF_OUT)/layout/final.odb CHECK_SPEF=$(SIGNOFF_OUT)/parasitics/FF.spef \
	  CHECK_MODE=$$mode CHECK_SDC=$(CHECK_SDC_DIR)/$$mode.sdc CHECK_CORNER=FF \
	  CHECK_MACRO_LIBS="$(CHECK_MACRO_LIBERTY)" CHECK_WORK=$(CHECKS_DIR)/hold_reserve/liberty \
	  CHECK_INSIDE_PS=$(HOLD_INSIDE_PS) CHECK_PORT_PS=$(HOLD_PORT_PS) \
	    $(OPENROAD_RUN) checks/hold_reserve.tcl > $$log 2>&1 || status=1; \
	  grep -E '^hold reserve' $$log || { echo "hold reserve: no result, see $$log"; status=1; }; \
	done; \
	exit $$status

# CELLS MOVED
# Standard cells of the start DEF that stand elsewhere or are gone in the final DEF, held to
# a share of the start's standard cells, and every macro where it stood. Only an ECO's checks
# name a start.
CELLS_MOVED_MAX_PCT := 3
check-cells-moved:
	python3 checks/cells_moved.py $(CELLS_MOVED_START) $(LAYOUT_DIR)/final.def $(addprefix --lef ,$(CHECK_LEFS)) \
	  --max-pct $(CELLS_MOVED_MAX_PCT)

# PINS AGAINST A0
# A speed grade takes A0's place on the chip, so its abstract must have A0's outline and every
# pin of A0 with the same direction, use, layer and shapes.
PINS_REFERENCE_LEF ?= build/views/rsu.lef
PINS_LEF ?= build/rsu_1200/views/rsu.lef

.PHONY: check-pins
PINS_OPTIONS ?=
check-pins:
	python3 checks/compare_pins.py $(PINS_OPTIONS) $(PINS_REFERENCE_LEF) $(PINS_LEF)

# PROBE BUILD
# The testbench with the metastability model at every synchronizer and the watch on the
# multiplier clock gates, which sign-off's bench may not hold since they look inside the RTL.
PROBE_RUNS := +test=registers +test=core_reset +test=first_access "+test=chunks_cross +sync_resolve=split"
check-probes:
	@mkdir -p $(CHECKS_DIR)/probes
	@status=0; \
	for run in $(PROBE_RUNS); do \
	  log=$(CHECKS_DIR)/probes/$$(echo $$run | tr -c 'a-z0-9_\n' '_').log; \
	  poppy sim --threads 1 --build-threads 1 --seed 1 -f tb/rsu_tb.f --top rsu_tb $$run +period_ns=1.0 > $$log 2>&1 || status=1; \
	  grep -q 'BENCH PASS' $$log || status=1; \
	  echo "probes $$run: $$(grep -E 'BENCH (PASS|FAIL)' $$log | tail -1)"; \
	done; \
	exit $$status
