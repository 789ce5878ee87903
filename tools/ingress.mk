# INGRESS RUN
# tb/rsu_ingress_tb.sv on one configuration's RTL or final netlist: the column stream while the receiver
# holds the final beat (cases 1 and 2), long random result holds with STATUS and CHUNKS read throughout
# (case 3), a core reset with three chunks in flight (case 4), and early challenges with result beat 16 held
# while the next chunk goes in after the final fold (case 5), every result against the reference model.
# INGRESS_REVISION, when set, is the revision that the ID register must read; the bench takes 0x01 or 0x02
# otherwise. A run passes only when its log ends in BENCH PASS.

INGRESS_BENCH := tb/rsu_ref_pkg.sv tb/rsu_ingress_tb.sv
INGRESS_A0_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
INGRESS_STEP_DESIGN := designs/rsu_compact_m1.json
INGRESS_STEP_FILES := $(if $(wildcard $(INGRESS_STEP_DESIGN)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(INGRESS_STEP_DESIGN)"))["files"]))'))
INGRESS_MACRO_MODELS := rtl/macro_models/fakeram_256x128.sv rtl/macro_models/fakeram7_64x256.sv
INGRESS_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
INGRESS_SIMULATE := poppy sim --timescale 1ns/1ps --threads 1 --build-threads 1 --seed 1

# Each configuration's own checks set the files, the revision and the folder on the command line.
INGRESS_FILES ?= $(INGRESS_A0_FILES)
INGRESS_REVISION ?=
INGRESS_DIR ?= $(or $(CHECKS_DIR),build/checks)/ingress
INGRESS_PLUSARGS ?=
INGRESS_NETLIST ?= $(or $(CHECKS_DIR),build/checks)/final.v
INGRESS_SECONDS ?= 1800

# $(call ingress_run,SOURCES,SIMULATOR OPTIONS,NAME) writes NAME.f and NAME.log into INGRESS_DIR.
# A missing file, a simulator error, the time limit or any last line but BENCH PASS fails.
define ingress_run
@mkdir -p $(INGRESS_DIR)
@for file in $(1) $(INGRESS_BENCH); do \
  [ -f "$$file" ] || { echo "ingress: missing $$file"; exit 1; }; \
done
@printf '%s\n' $(1) $(INGRESS_BENCH) > $(INGRESS_DIR)/$(3).f
@status=0; start=$$(date +%s); log=$(INGRESS_DIR)/$(3).log; \
timeout $(INGRESS_SECONDS) $(INGRESS_SIMULATE) $(2) -f $(INGRESS_DIR)/$(3).f --top rsu_ingress_tb \
  $(if $(INGRESS_REVISION),+expect_revision=$(INGRESS_REVISION)) $(INGRESS_PLUSARGS) > $$log 2>&1 || status=1; \
grep -E '^(NOTE (ID|case [0-9]:|ingress)|ERROR)' $$log | head -40; \
last=$$(grep -v '^[[:space:]]*$$' $$log | tail -1); \
[ "$$last" = "BENCH PASS" ] || status=1; \
echo "ingress $(3), $$log: $$([ $$status = 0 ] && echo PASS || echo FAIL) in $$(( $$(date +%s) - start )) s, last line: $$last"; \
exit $$status
endef

.PHONY: ingress ingress-a0 ingress-step ingress-gate

ingress-a0: INGRESS_FILES = $(INGRESS_A0_FILES)
ingress-a0: INGRESS_REVISION = 1
ingress-a0: INGRESS_DIR = build/ingress/rsu

ingress-step: INGRESS_FILES = $(INGRESS_STEP_FILES)
ingress-step: INGRESS_REVISION = 2
ingress-step: INGRESS_DIR = build/ingress/rsu_compact_m1

# The stepping's copies come from the rule in tools/stepping.mk.
ingress-step: step-sources

ingress ingress-a0 ingress-step:
	@[ -n "$(strip $(INGRESS_FILES))" ] || { echo "ingress: no RTL files given"; exit 1; }
	$(call ingress_run,$(INGRESS_FILES) $(INGRESS_MACRO_MODELS) $(INGRESS_CELL_MODELS),,rtl)

# GATE LEVEL
# The final netlist of the configuration whose checks run, with the kit's cell models and the macro
# models, without delays, as the erratum run takes it.
ingress-gate: $(INGRESS_NETLIST)
	@mkdir -p $(INGRESS_DIR)/cells
	@python3 -c 'import sys; sys.path.insert(0, "checks"); import gatelevel; print("\n".join(gatelevel.cell_model_files(sys.argv[1])))' \
	  $(INGRESS_DIR)/cells > $(INGRESS_DIR)/cells.txt
	$(call ingress_run,$$(cat $(INGRESS_DIR)/cells.txt) $(INGRESS_MACRO_MODELS) $(INGRESS_NETLIST),-nospecify,gate)
