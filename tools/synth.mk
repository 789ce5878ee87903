# SYNTHESIS AND EQUIVALENCE
# Included by the top Makefile, which gives RTL_FILES, SYNTH_SDC and content_stamp.

SYNTH_DIR ?= build/synth
SYNTH_THREADS ?= 4
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_TOOL_VERSION = $(shell gatesyn --version 2>&1 | head -1)
SYNTH_LIBRARIES := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib

EQCHECK_PREPARE := tools/eqcheck/prepare.tcl
EQCHECK_WALL_S ?= 5400
EQCHECK_GOLDEN_X ?= free
export EQCHECK_GOLDEN_X
EQCHECK_TOOL_VERSION = $(shell eqcheck --version 2>&1 | tail -1)

# $(call synth_rules,FOLDER,SOURCES[,SDC,MORE_SDC,EFFORT])
# Netlist, stages and reports in FOLDER, redone when the sources, constraints or script change.
# Netlist and reference must come from the same sources, so a source edited meanwhile fails the rule.
# A speed grade gives its own constraints (SDC, with the files it sources as MORE_SDC) and effort.
define synth_rules
$(1)/inputs.sha256: FORCE $(2)
	$$(call content_stamp,$(2) $(wildcard constraints/*.sdc) $(4) /opt/signoff/sdc.tcl $(SYNTH_SCRIPT) $(SYNTH_LIBRARIES),$(SYNTH_TOOL_VERSION)$(if $(5), effort $(5)))

$(1)/rsu.v: $(1)/inputs.sha256
	rm -rf $(1)/stages
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(5) gatesyn $(SYNTH_SCRIPT) $(1) $(or $(3),$(SYNTH_SDC)) $(2) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	grep -E '^(Note|Warning): \[(FLOW-04[0-9]|PROOF-001|SDC-00[0-9])\]' $(1)/synth.log || true

$(1)/rsu.ref.v: $(1)/inputs.sha256 $(1)/rsu.v
	gatesyn ref --top rsu $$$$(sed 's/^/--lib /' $(1)/libraries.txt) --all-boxes --ignore-assertions \
	  --remove-port scan_out --findings $(1)/rsu.ref.findings -o $$@ $(2) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	head -n -1 $(1)/inputs.sha256 | sha256sum --check --quiet || { echo "sources changed during synthesis; run make again"; rm -f $(1)/rsu.v $$@; exit 1; }
endef

# MAIN NETLIST
$(eval $(call synth_rules,$(SYNTH_DIR),$(RTL_FILES)))

.PHONY: synth
synth: $(SYNTH_DIR)/rsu.v $(SYNTH_DIR)/rsu.ref.v

# OTHER ARRAY SIZES
# A copy of the package with N changed; the RTL itself keeps the package's N.
PACKAGE_N := $(shell sed -nE 's/^ *localparam int N = ([0-9]+);.*/\1/p' rtl/rsu_pkg.sv)
SYNTH_SIZES := $(filter-out $(PACKAGE_N),32 64 128)
RTL_WITHOUT_PACKAGE := $(filter-out rtl/rsu_pkg.sv,$(RTL_FILES))

$(SYNTH_DIR)/n%/rsu_pkg.sv: rtl/rsu_pkg.sv
	mkdir -p $(@D)
	sed -E 's/(localparam int N = )[0-9]+;/\1$*;/' $< > $@.tmp
	grep -q 'localparam int N = $*;' $@.tmp
	cmp -s $@.tmp $@ && rm -f $@.tmp || mv -f $@.tmp $@

$(foreach size,$(SYNTH_SIZES),$(eval $(call synth_rules,$(SYNTH_DIR)/n$(size),$(SYNTH_DIR)/n$(size)/rsu_pkg.sv $(RTL_WITHOUT_PACKAGE))))

.PHONY: synth-sizes
synth-sizes: $(foreach size,$(SYNTH_SIZES),$(SYNTH_DIR)/n$(size)/rsu.v)

# EQUIVALENCE
# $(call eqcheck_rules,NAME,NETLIST,FOLDER[,SYNTHESIS]): prove NETLIST equal to the RTL in FOLDER, with
# the reference and stages of the synthesis folder SYNTHESIS (default $(SYNTH_DIR)).
# The job is redone when the netlist, the reference, the stages or the job's generator change.
define eqcheck_rules
$(3)/inputs.sha256: FORCE $(2) $(or $(4),$(SYNTH_DIR))/rsu.ref.v
	$$(call content_stamp,$(2) $(or $(4),$(SYNTH_DIR))/rsu.ref.v $(or $(4),$(SYNTH_DIR))/rsu.ref.v.boxes $(or $(4),$(SYNTH_DIR))/libraries.txt $(EQCHECK_PREPARE) $$$$(find $(or $(4),$(SYNTH_DIR))/stages -type f | sort),$(EQCHECK_TOOL_VERSION) $(EQCHECK_WALL_S) $(EQCHECK_GOLDEN_X))

$(3)/equivalent: $(3)/inputs.sha256
	rm -f $$@
	tclsh $(EQCHECK_PREPARE) $(3) $(2) $(or $(4),$(SYNTH_DIR))/rsu.ref.v $(or $(4),$(SYNTH_DIR))/stages $(or $(4),$(SYNTH_DIR))/libraries.txt $(EQCHECK_WALL_S) $(SYNTH_THREADS)
	cd "$$$$(realpath $(3))" && eqcheck --config job.yaml > run.log 2>&1; status=$$$$?; grep -i 'verdict' run.log; exit $$$$status
	grep -i 'verdict' $(3)/run.log > $$@

.PHONY: $(1)
$(1): $(3)/equivalent
endef

$(eval $(call eqcheck_rules,equivalence,$(SYNTH_DIR)/rsu.v,$(SYNTH_DIR)/eqcheck))

# The last netlist of the placement flow, scan stitched and repaired, against the RTL.
$(eval $(call eqcheck_rules,equivalence-placed,build/layout/placed.v,build/layout/eqcheck))
