# LAYOUT
# Floorplan to placement, each stage saved under $(LAYOUT_DIR) as an .odb, with a DEF where
# the picture or sign-off reads it. A stage is redone when the content of one of its inputs
# changes, so an edit restarts the flow from the stage that it touches.

LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= build/synth/rsu.v
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_THREADS ?= 4
LAYOUT_TOOL ?= laypnr -threads $(LAYOUT_THREADS) -no_splash -exit
PICTURE_TOOL ?= openroad -no_splash -exit

export LAYOUT_DIR LAYOUT_NETLIST LAYOUT_SDC

LAYOUT_COMMON := flow/lib/common.tcl flow/rsu/setup.tcl
LAYOUT_CONSTRAINTS := $(LAYOUT_SDC) $(filter-out $(LAYOUT_SDC),$(wildcard constraints/*.sdc))

# $(call layout_stage,STAGE,SCRIPT,INPUTS,OUTPUTS)
# STAGE.sum holds the sums of the inputs and is rewritten only when one differs.
define layout_stage
$(LAYOUT_DIR)/$(1).sum: layout-always $(3)
	@mkdir -p $(LAYOUT_DIR)
	@sha256sum $(3) $(2) $(LAYOUT_COMMON) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(4) &: $(LAYOUT_DIR)/$(1).sum
	$(LAYOUT_TOOL) -log $(LAYOUT_DIR)/$(1).log $(2)
endef

$(eval $(call layout_stage,size,flow/size.tcl,$(LAYOUT_NETLIST),$(LAYOUT_DIR)/size.tcl))
$(eval $(call layout_stage,floorplan,flow/floorplan.tcl,$(LAYOUT_DIR)/size.tcl $(LAYOUT_NETLIST) $(LAYOUT_CONSTRAINTS) flow/rsu/floorplan.tcl,$(LAYOUT_DIR)/floorplan.odb))
$(eval $(call layout_stage,pdn,flow/pdn.tcl,$(LAYOUT_DIR)/floorplan.odb,$(LAYOUT_DIR)/pdn.odb $(LAYOUT_DIR)/pdn.def))
$(eval $(call layout_stage,sources,flow/power_sources.tcl,$(LAYOUT_DIR)/pdn.odb,$(LAYOUT_DIR)/power_sources.tcl $(LAYOUT_DIR)/power_sources.toml))
$(eval $(call layout_stage,scan_swap,flow/scan_swap.tcl,$(LAYOUT_DIR)/pdn.odb,$(LAYOUT_DIR)/scan_swap.odb $(LAYOUT_DIR)/scan_swap.def))
$(eval $(call layout_stage,global_place,flow/global_place.tcl,$(LAYOUT_DIR)/scan_swap.odb $(LAYOUT_CONSTRAINTS),$(LAYOUT_DIR)/global_place.odb $(LAYOUT_DIR)/global_place.v))
$(eval $(call layout_stage,scan_stitch,flow/scan_stitch.tcl,$(LAYOUT_DIR)/global_place.odb $(LAYOUT_CONSTRAINTS) flow/lib/scan.tcl,$(LAYOUT_DIR)/scan_stitch.odb $(LAYOUT_DIR)/scan_chains.txt $(LAYOUT_DIR)/scan_stitch.v))
$(eval $(call layout_stage,gates,flow/gates.tcl,$(LAYOUT_DIR)/scan_stitch.odb $(LAYOUT_CONSTRAINTS),$(LAYOUT_DIR)/gates.rpt))
$(eval $(call layout_stage,placed,flow/place.tcl,$(LAYOUT_DIR)/scan_stitch.odb $(LAYOUT_CONSTRAINTS),$(LAYOUT_DIR)/placed.odb $(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/placed.v))
$(eval $(call layout_stage,ir,flow/ir.tcl,$(LAYOUT_DIR)/placed.odb $(LAYOUT_DIR)/power_sources.tcl $(LAYOUT_CONSTRAINTS),$(LAYOUT_DIR)/ir.rpt))

# The picture is drawn by openroad, since the placer draws none.
$(LAYOUT_DIR)/picture.sum: layout-always $(LAYOUT_DIR)/placed.def
	@sha256sum $(LAYOUT_DIR)/placed.def flow/picture.tcl flow/rsu/setup.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LAYOUT_DIR)/placed.png: $(LAYOUT_DIR)/picture.sum
	PICTURE_DEF=$(LAYOUT_DIR)/placed.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -log $(LAYOUT_DIR)/picture.log flow/picture.tcl

.PHONY: layout-always floorplan pdn global-place place layout-ir layout-picture layout-check layout layout-clean
layout-always:

floorplan: $(LAYOUT_DIR)/floorplan.odb
pdn: $(LAYOUT_DIR)/pdn.odb $(LAYOUT_DIR)/power_sources.tcl
# Global placement and the chains stitched on it, held to the flow's gates, as CI runs it.
global-place: $(LAYOUT_DIR)/gates.rpt
place: $(LAYOUT_DIR)/placed.odb
layout-ir: $(LAYOUT_DIR)/ir.rpt
layout-picture: $(LAYOUT_DIR)/placed.png

layout-check: $(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/scan_swap.def
	python3 checks/check_floorplan.py --layout $(LAYOUT_DIR)

layout: place layout-ir layout-picture layout-check

layout-clean:
	rm -f $(LAYOUT_DIR)/*.sum $(LAYOUT_DIR)/*.odb $(LAYOUT_DIR)/*.def
