# ERRATUM RUN
# tb/rsu_errata_tb.sv on one configuration's RTL, judged by the statement of ERRATA_REVISION: 1 for the
# erratum of the released parts, 2 for the column stream's 8-cycle statement. The bench also fails when
# the ID register reads another revision. A run passes only when its log ends in BENCH PASS.

ERRATA_BENCH := tb/rsu_errata_tb.sv
ERRATA_A0_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ERRATA_STEP_DESIGN := designs/rsu_compact_m1.json
ERRATA_STEP_FILES := $(if $(wildcard $(ERRATA_STEP_DESIGN)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ERRATA_STEP_DESIGN)"))["files"]))'))
ERRATA_MACRO_MODELS := rtl/macro_models/fakeram_256x128.sv rtl/macro_models/fakeram7_64x256.sv
ERRATA_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
ERRATA_SIMULATE := poppy sim --timescale 1ns/1ps --threads 1 --build-threads 1 --seed 1

# Each configuration's own checks set these three on the command line.
ERRATA_FILES ?= $(ERRATA_A0_FILES)
ERRATA_REVISION ?= 1
ERRATA_DIR ?= $(or $(CHECKS_DIR),build/checks)/errata
ERRATA_PLUSARGS ?=
ERRATA_NETLIST ?= $(or $(CHECKS_DIR),build/checks)/final.v

# $(call errata_run,SOURCES,SIMULATOR OPTIONS) writes the file list and the log into ERRATA_DIR.
# A missing file, a simulator error or any last line but BENCH PASS fails.
define errata_run
@mkdir -p $(ERRATA_DIR)
@for file in $(1) $(ERRATA_BENCH); do \
  [ -f "$$file" ] || { echo "errata: missing $$file"; exit 1; }; \
done
@printf '%s\n' $(1) $(ERRATA_BENCH) > $(ERRATA_DIR)/files.f
@status=0; start=$$(date +%s); log=$(ERRATA_DIR)/errata.log; \
$(ERRATA_SIMULATE) $(2) -f $(ERRATA_DIR)/files.f --top rsu_errata_tb +expect_revision=$(ERRATA_REVISION) \
  $(ERRATA_PLUSARGS) > $$log 2>&1 || status=1; \
grep -E '^(NOTE (ID|chunk)|ERROR)' $$log | head -20; \
last=$$(grep -v '^[[:space:]]*$$' $$log | tail -1); \
[ "$$last" = "BENCH PASS" ] || status=1; \
echo "errata, revision $(ERRATA_REVISION), $$log: $$([ $$status = 0 ] && echo PASS || echo FAIL) in $$(( $$(date +%s) - start )) s, last line: $$last"; \
exit $$status
endef

.PHONY: errata errata-a0 errata-step errata-gate

errata-a0: ERRATA_FILES = $(ERRATA_A0_FILES)
errata-a0: ERRATA_REVISION = 1
errata-a0: ERRATA_DIR = build/errata/rsu

errata-step: ERRATA_FILES = $(ERRATA_STEP_FILES)
errata-step: ERRATA_REVISION = 2
errata-step: ERRATA_DIR = build/errata/rsu_compact_m1

# The stepping's copies come from the rule in tools/stepping.mk.
errata-step: step-sources

errata errata-a0 errata-step:
	@[ -n "$(strip $(ERRATA_FILES))" ] || { echo "errata: no RTL files given"; exit 1; }
	$(call errata_run,$(ERRATA_FILES) $(ERRATA_MACRO_MODELS) $(ERRATA_CELL_MODELS))

# GATE LEVEL
# The final netlist of the configuration whose checks run, with the kit's cell models and the macro
# models, without delays, as the four-state reset run takes it.
errata-gate: $(ERRATA_NETLIST)
	@mkdir -p $(ERRATA_DIR)/cells
	@python3 -c 'import sys; sys.path.insert(0, "checks"); import gatelevel; print("\n".join(gatelevel.cell_model_files(sys.argv[1])))' \
	  $(ERRATA_DIR)/cells > $(ERRATA_DIR)/cells.txt
	$(call errata_run,$$(cat $(ERRATA_DIR)/cells.txt) $(ERRATA_MACRO_MODELS) $(ERRATA_NETLIST),-nospecify)
