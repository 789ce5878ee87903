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

# A speed grade's settings (flow/GRADE) and constraints (constraints/GRADE) follow A0's.
# LAYOUT_HOLD_OPTIONS gives laypnr's own options of repair_timing -hold, which the flow
# passes on unread, and joins each stage's sums where it is set.
# LAYOUT_PIN_SOURCE names a DEF whose signal pins the floorplan takes over as they are.
LAYOUT_GRADE ?=
LAYOUT_HOLD_OPTIONS ?=
LAYOUT_PIN_SOURCE ?=

export LAYOUT_DIR LAYOUT_NETLIST LAYOUT_SDC LAYOUT_GRADE LAYOUT_HOLD_OPTIONS LAYOUT_PIN_SOURCE

LAYOUT_COMMON := flow/lib/common.tcl flow/rsu/setup.tcl $(if $(LAYOUT_GRADE),$(wildcard flow/$(LAYOUT_GRADE)/*.tcl))
LAYOUT_CONSTRAINTS := $(LAYOUT_SDC) $(filter-out $(LAYOUT_SDC),$(wildcard constraints/*.sdc) \
  $(if $(LAYOUT_GRADE),$(wildcard constraints/$(LAYOUT_GRADE)/*.sdc)))

# $(call layout_stage,STAGE,SCRIPT,INPUTS,OUTPUTS)
# STAGE.sum holds the sums of the inputs and is rewritten only when one differs.
define layout_stage
$(LAYOUT_DIR)/$(1).sum: layout-always $(3)
	@mkdir -p $(LAYOUT_DIR)
	@sha256sum $(3) $(2) $(LAYOUT_COMMON) > $$@.new
	$(if $(LAYOUT_HOLD_OPTIONS),@echo 'hold repair options: $(LAYOUT_HOLD_OPTIONS)' >> $$@.new)
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(4) &: $(LAYOUT_DIR)/$(1).sum
	$(LAYOUT_TOOL) -log $(LAYOUT_DIR)/$(1).log $(2)
endef

$(eval $(call layout_stage,size,flow/size.tcl,$(LAYOUT_NETLIST),$(LAYOUT_DIR)/size.tcl))
$(eval $(call layout_stage,floorplan,flow/floorplan.tcl,$(LAYOUT_DIR)/size.tcl $(LAYOUT_NETLIST) $(LAYOUT_CONSTRAINTS) flow/rsu/floorplan.tcl $(LAYOUT_PIN_SOURCE),$(LAYOUT_DIR)/floorplan.odb))
$(eval $(call layout_stage,pdn,flow/pdn.tcl,$(LAYOUT_DIR)/floorplan.odb,$(LAYOUT_DIR)/pdn.odb $(LAYOUT_DIR)/pdn.def))
$(eval $(call layout_stage,sources,flow/power_sources.tcl,$(LAYOUT_DIR)/pdn.odb,$(LAYOUT_DIR)/power_sources.tcl $(LAYOUT_DIR)/power_sources.toml))
$(eval $(call layout_stage,scan_swap,flow/scan_swap.tcl,$(LAYOUT_DIR)/pdn.odb,$(LAYOUT_DIR)/scan_swap.odb $(LAYOUT_DIR)/scan_swap.def))
$(eval $(call layout_stage,global_place,flow/global_place.tcl,$(LAYOUT_DIR)/scan_swap.odb $(LAYOUT_CONSTRAINTS),$(LAYOUT_DIR)/global_place.odb $(LAYOUT_DIR)/global_place.v))
$(eval $(call layout_stage,scan_stitch,flow/scan_stitch.tcl,$(LAYOUT_DIR)/global_place.odb $(LAYOUT_CONSTRAINTS) flow/lib/scan.tcl flow/lib/spares.tcl,$(LAYOUT_DIR)/scan_stitch.odb $(LAYOUT_DIR)/scan_chains.txt $(LAYOUT_DIR)/scan_stitch.v))
$(eval $(call layout_stage,gates,flow/gates.tcl,$(LAYOUT_DIR)/scan_stitch.odb $(LAYOUT_CONSTRAINTS),$(LAYOUT_DIR)/gates.rpt))
$(eval $(call layout_stage,placed,flow/place.tcl,$(LAYOUT_DIR)/scan_stitch.odb $(LAYOUT_CONSTRAINTS),$(LAYOUT_DIR)/placed.odb $(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/placed.v))
$(eval $(call layout_stage,ir,flow/ir.tcl,$(LAYOUT_DIR)/placed.odb $(LAYOUT_DIR)/power_sources.tcl $(LAYOUT_CONSTRAINTS),$(LAYOUT_DIR)/ir.rpt))

# CLOCK TREE TO FINAL
# These stages run on 8 threads (flow/rsu/clock.tcl).
LATE_COMMON := flow/lib/clock.tcl flow/lib/report.tcl flow/rsu/clock.tcl flow/rsu/route.tcl

$(eval $(call layout_stage,cts,flow/cts.tcl,$(LAYOUT_DIR)/placed.odb $(LAYOUT_CONSTRAINTS) $(LATE_COMMON),$(LAYOUT_DIR)/cts.odb $(LAYOUT_DIR)/cts.def $(LAYOUT_DIR)/cts.rpt))
$(eval $(call layout_stage,shift_hold,flow/shift_hold.tcl,$(LAYOUT_DIR)/cts.odb $(LAYOUT_CONSTRAINTS) $(LATE_COMMON),$(LAYOUT_DIR)/shift_hold.odb $(LAYOUT_DIR)/shift_hold.rpt))
$(eval $(call layout_stage,global_route,flow/global_route.tcl,$(LAYOUT_DIR)/shift_hold.odb $(LAYOUT_CONSTRAINTS) $(LATE_COMMON),$(LAYOUT_DIR)/global_route.odb $(LAYOUT_DIR)/global_route.rpt))
$(eval $(call layout_stage,detail_route,flow/detail_route.tcl,$(LAYOUT_DIR)/global_route.odb $(LAYOUT_CONSTRAINTS) $(LATE_COMMON),$(LAYOUT_DIR)/detail_route.odb $(LAYOUT_DIR)/detail_route.rpt))
# A grade mends the last hold ends on the routed database (LAYOUT_FINAL_START=hold_mend).
LAYOUT_FINAL_START ?= detail_route
export LAYOUT_FINAL_START
$(eval $(call layout_stage,hold_mend,flow/hold_mend.tcl,$(LAYOUT_DIR)/detail_route.odb $(LAYOUT_CONSTRAINTS) $(LATE_COMMON),$(LAYOUT_DIR)/hold_mend.odb $(LAYOUT_DIR)/hold_mend.rpt))
$(eval $(call layout_stage,hold_mend_again,flow/hold_mend_again.tcl,$(LAYOUT_DIR)/hold_mend.odb flow/hold_mend.tcl $(LAYOUT_CONSTRAINTS) $(LATE_COMMON),$(LAYOUT_DIR)/hold_mend_again.odb $(LAYOUT_DIR)/hold_mend_again.rpt))
# The grade and the derivative trim the column inputs' hold ends by threshold flavour after the
# mend's last round (LAYOUT_FINAL_START=port_hold_trim, LAYOUT_TRIM_FROM=that round).
LAYOUT_TRIM_FROM ?= hold_mend
export LAYOUT_TRIM_FROM
$(eval $(call layout_stage,port_hold_trim,flow/port_hold_trim.tcl,$(LAYOUT_DIR)/$(LAYOUT_TRIM_FROM).odb $(LAYOUT_CONSTRAINTS) $(LATE_COMMON),$(LAYOUT_DIR)/port_hold_trim.odb $(LAYOUT_DIR)/port_hold_trim.rpt))
$(eval $(call layout_stage,final,flow/final.tcl,$(LAYOUT_DIR)/$(LAYOUT_FINAL_START).odb $(LAYOUT_CONSTRAINTS) $(LATE_COMMON),$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.rpt))

# GDS
# KLayout streams the final DEF with the platform's layer map and merges the cells'
# layouts. The fakeram macros have no layout in the platform, so they stay empty
# cells, as the platform's own flow allows for fakeram.*.
GDS_PLATFORM := $(FLOW_HOME)/platforms/asap7
GDS_CELLS := $(foreach flavour,R L SL,$(GDS_PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
GDS_LEFS := $(GDS_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(GDS_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(GDS_PLATFORM)/lef/fakeram_256x128.lef $(GDS_PLATFORM)/lef/fakeram7_64x256.lef
GDS_ALLOW_EMPTY := fakeram.*

# $(call gds_rules,FOLDER) streams FOLDER/final.def into FOLDER/final.gds.
# The technology file names its LEFs relative to the DEF's folder.
define gds_rules
$(1)/klayout.lyt: $(GDS_PLATFORM)/KLayout/asap7.lyt
	@mkdir -p $(1)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $$< --output $$@ \
	  --lef-files $(GDS_LEFS) --reference-dir $(1)

$(1)/final.gds: $(1)/final.def $(1)/klayout.lyt
	cd $(1) && GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' QT_QPA_PLATFORM=offscreen \
	  klayout -zz -rd design_name=rsu -rd in_def=final.def -rd in_files="$(GDS_CELLS)" \
	  -rd seal_file= -rd out_file=final.tmp.gds -rd tech_file=klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > gds.log 2>&1 || { tail -20 gds.log; exit 1; }
	mv -f $(1)/final.tmp.gds $$@
endef

$(eval $(call gds_rules,$(LAYOUT_DIR)))

# HAND-OFF VIEWS
# One session a corner for the timing models, as a session with several corners
# gives the fast model the slow corner's delays.
VIEWS_DIR ?= build/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_SDC_TOOL ?= openroad -no_splash -no_init -threads 1 -exit
VIEW_CHECK_TOOL ?= openroad -no_splash -no_init -threads 1 -exit
# Any path of a view may differ from the committed file's at the view's corner by this much.
# The results carry 1e-6 ps, and every view of release 1.1's layouts timed exactly as its file.
VIEW_TOLERANCE_PS := 0.001

# $(call view_rules,LAYOUT,VIEWS,SDC,SDC_FILES)
# Views of LAYOUT/final.odb in VIEWS, the timing models from the mode file SDC. Each mode's
# constraints are written from the file of that name beside SDC, which sources others of
# SDC_FILES, as one file a corner that needs no other (MODE_CORNER.sdc). openroad writes
# them from the final DEF with that corner alone loaded, as sign-off reads the mode, since
# laypnr picks reference pins behind clock gates, which OpenSTA leaves unclocked in shift
# mode. openroad then times each view against its committed file at the view's corner, and
# the views stand only if both count from the same reference pins and every endpoint agrees.
define view_rules
$(2)/rsu.lef $(2)/rsu.v &: $(1)/final.odb flow/views.tcl
	@mkdir -p $(2)
	LAYOUT_DIR=$(1) VIEWS_DIR=$(2) VIEW_PART=abstract $$(LAYOUT_TOOL) -log $(2)/abstract.log flow/views.tcl

$(2)/rsu_%.lib $(2)/rsu_%.spef &: $(1)/final.odb flow/views.tcl $(4)
	@mkdir -p $(2)
	LAYOUT_DIR=$(1) VIEWS_DIR=$(2) LAYOUT_SDC=$(3) VIEW_PART=timing VIEW_CORNER=$$* \
	  $$(LAYOUT_TOOL) -log $(2)/timing_$$*.log flow/views.tcl

$(call view_sdc_files,$(2)): $(2)/%.sdc: $(1)/final.def flow/views.tcl $(4) \
  $(foreach corner,$(VIEW_CORNERS),$(2)/rsu_$(corner).spef)
	LAYOUT_DIR=$(1) VIEWS_DIR=$(2) VIEW_PART=constraints VIEW_MODE=$$(firstword $$(subst _, ,$$*)) \
	  VIEW_CORNER=$$(lastword $$(subst _, ,$$*)) VIEW_SDC=$(dir $(3))$$(firstword $$(subst _, ,$$*)).sdc \
	  $$(VIEW_SDC_TOOL) -log $(2)/constraints_$$*.log flow/views.tcl

$(2)/sdc_check/%.view: $(2)/%.sdc $(1)/final.def flow/views.tcl $(foreach corner,$(VIEW_CORNERS),$(2)/rsu_$(corner).spef)
	@mkdir -p $$(@D)
	LAYOUT_DIR=$(1) VIEWS_DIR=$(2) VIEW_PART=check VIEW_CHECK_KIND=view VIEW_CORNER=$$(lastword $$(subst _, ,$$*)) \
	  VIEW_CHECK_SDC=$$< VIEW_CHECK_RESULT=$$@ \
	  $$(VIEW_CHECK_TOOL) flow/views.tcl > $$@.log 2>&1 || { tail -5 $$@.log; exit 1; }

$(2)/sdc_check/%.committed: $(4) $(1)/final.def flow/views.tcl $(foreach corner,$(VIEW_CORNERS),$(2)/rsu_$(corner).spef)
	@mkdir -p $$(@D)
	LAYOUT_DIR=$(1) VIEWS_DIR=$(2) VIEW_PART=check VIEW_CHECK_KIND=committed VIEW_CORNER=$$(lastword $$(subst _, ,$$*)) \
	  VIEW_CHECK_SDC=$(dir $(3))$$(firstword $$(subst _, ,$$*)).sdc VIEW_CHECK_RESULT=$$@ \
	  $$(VIEW_CHECK_TOOL) flow/views.tcl > $$@.log 2>&1 || { tail -5 $$@.log; exit 1; }

$(2)/sdc_check.rpt: flow/views.tcl tools/layout.mk $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(2)/sdc_check/$(mode)_$(corner).view $(2)/sdc_check/$(mode)_$(corner).committed))
	@rm -f $$@
	LAYOUT_DIR=$(1) VIEWS_DIR=$(2) VIEW_PART=compare VIEW_MODES="$(VIEW_MODES)" VIEW_CORNERS="$(VIEW_CORNERS)" \
	  VIEW_TOLERANCE_PS=$(VIEW_TOLERANCE_PS) VIEW_CHECK_REPORT=$$@.tmp $$(VIEW_CHECK_TOOL) flow/views.tcl \
	  || { cat $$@.tmp 2>/dev/null; exit 1; }
	mv -f $$@.tmp $$@

$(2)/rsu.gds: $(1)/final.gds
	@mkdir -p $(2)
	cp $$< $$@
endef

view_sdc_files = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(1)/$(mode)_$(corner).sdc))
view_files = $(2)/rsu.lef $(2)/rsu.v \
  $(foreach corner,$(VIEW_CORNERS),$(2)/rsu_$(corner).lib $(2)/rsu_$(corner).spef) \
  $(call view_sdc_files,$(2)) $(2)/sdc_check.rpt $(2)/rsu.gds

# A speed grade names its own constraint files.
VIEW_SDC_FILES ?= $(wildcard constraints/*.sdc)
$(eval $(call view_rules,$(LAYOUT_DIR),$(VIEWS_DIR),$(LAYOUT_SDC),$(VIEW_SDC_FILES)))
VIEW_FILES := $(call view_files,$(LAYOUT_DIR),$(VIEWS_DIR),$(LAYOUT_SDC),$(VIEW_SDC_FILES))

# The picture is drawn by openroad, since the placer draws none.
$(LAYOUT_DIR)/picture.sum: layout-always $(LAYOUT_DIR)/placed.def
	@sha256sum $(LAYOUT_DIR)/placed.def flow/picture.tcl flow/rsu/setup.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LAYOUT_DIR)/placed.png: $(LAYOUT_DIR)/picture.sum
	PICTURE_DEF=$(LAYOUT_DIR)/placed.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -log $(LAYOUT_DIR)/picture.log flow/picture.tcl

$(LAYOUT_DIR)/final.png: $(LAYOUT_DIR)/final.def flow/picture.tcl
	PICTURE_DEF=$(LAYOUT_DIR)/final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -log $(LAYOUT_DIR)/final_picture.log flow/picture.tcl

.PHONY: layout-always floorplan pdn global-place place layout-ir layout-picture layout-check layout layout-clean
.PHONY: cts global-route route final gds views layout-final-picture
cts: $(LAYOUT_DIR)/cts.odb
global-route: $(LAYOUT_DIR)/global_route.odb
route: $(LAYOUT_DIR)/detail_route.odb
final: $(LAYOUT_DIR)/final.odb
gds: $(LAYOUT_DIR)/final.gds
views: $(VIEW_FILES)
layout-final-picture: $(LAYOUT_DIR)/final.png
layout-always:

floorplan: $(LAYOUT_DIR)/floorplan.odb
pdn: $(LAYOUT_DIR)/pdn.odb $(LAYOUT_DIR)/power_sources.tcl
# Global placement and the chains stitched on it, held to the flow's gates, as CI runs it.
global-place: $(LAYOUT_DIR)/gates.rpt
place: $(LAYOUT_DIR)/placed.odb
layout-ir: $(LAYOUT_DIR)/ir.rpt
layout-picture: $(LAYOUT_DIR)/placed.png

# A derivative gives its own utilization and band density (LAYOUT_CHECK_OPTIONS).
LAYOUT_CHECK_OPTIONS ?=
layout-check: $(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/scan_swap.def
	python3 checks/check_floorplan.py --layout $(LAYOUT_DIR) $(LAYOUT_CHECK_OPTIONS)

layout: place layout-ir layout-picture layout-check

layout-clean:
	rm -f $(LAYOUT_DIR)/*.sum $(LAYOUT_DIR)/*.odb $(LAYOUT_DIR)/*.def

# UNIT PICTURE AND CONGESTION MAP
# KLayout's Python draws both. The router writes the usage and capacity of every gcell
# from its own database into a table, since openroad cannot read that database.
# The inputs are hashed but are no prerequisites, so a picture never reruns the layout
# stages (make place or global-route first).
UNIT_PICTURE_DEF ?= $(LAYOUT_DIR)/placed.def
UNIT_PICTURE ?= $(LAYOUT_DIR)/placed_units.png
CONGESTION_ODB ?= $(LAYOUT_DIR)/global_route.odb
CONGESTION_MAP ?= $(LAYOUT_DIR)/congestion.png
CONGESTION_REGION ?= 4
CONGESTION_STEM = $(basename $(CONGESTION_MAP))_map

$(basename $(UNIT_PICTURE)).sum: layout-always
	@mkdir -p $(dir $@)
	@sha256sum $(UNIT_PICTURE_DEF) flow/picture_units.py > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(UNIT_PICTURE): $(basename $(UNIT_PICTURE)).sum
	python3 flow/picture_units.py $(UNIT_PICTURE_DEF) $@ $(GDS_LEFS)

$(CONGESTION_STEM).sum: layout-always
	@mkdir -p $(dir $@)
	@sha256sum $(CONGESTION_ODB) flow/congestion_map.tcl flow/congestion_map.py flow/rsu/setup.tcl > $@.new
	@echo "region $(CONGESTION_REGION)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CONGESTION_MAP) $(basename $(CONGESTION_MAP))_layers.png &: $(CONGESTION_STEM).sum
	CONGESTION_ODB=$(CONGESTION_ODB) CONGESTION_TABLE=$(CONGESTION_STEM).txt \
	  $(LAYOUT_TOOL) -log $(CONGESTION_STEM).log flow/congestion_map.tcl
	python3 flow/congestion_map.py $(CONGESTION_STEM).txt $(CONGESTION_REGION) $(CONGESTION_MAP) \
	  $(basename $(CONGESTION_MAP))_layers.png > $(CONGESTION_STEM).rpt
	cat $(CONGESTION_STEM).rpt

.PHONY: layout-unit-picture congestion-map
layout-unit-picture: $(UNIT_PICTURE)
congestion-map: $(CONGESTION_MAP)
