# METAL ECO ROUTE
# The nets in ECO_NETS are routed on the connection stage's DEF while every other wire is
# held. ECO_ROUTED_DEF is written only once the rule check and the held-wire check pass,
# and the logs and reports stand beside it. Where ECO_BASE_DEF names the routed base, the
# result is also held to it, which catches a connection change on a net left off the list
# and gives the metal and via layers that differ from the base.

ECO_ROUTE_GRADE ?= rsu_compact
ECO_ROUTE_TOOL ?= laypnr -threads 4 -no_splash -exit
ECO_ROUTE_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
ECO_ROUTE_STEM = $(basename $(ECO_ROUTED_DEF))

.PHONY: eco-route
eco-route:
	@test -n "$(ECO_PATCHED_DEF)" -a -n "$(ECO_NETS)" -a -n "$(ECO_ROUTED_DEF)" \
	  || { echo "eco-route: give ECO_PATCHED_DEF, ECO_NETS and ECO_ROUTED_DEF"; exit 1; }
	@mkdir -p $(dir $(ECO_ROUTED_DEF))
	rm -f $(ECO_ROUTED_DEF)
	LAYOUT_GRADE=$(ECO_ROUTE_GRADE) ECO_PATCHED_DEF=$(ECO_PATCHED_DEF) ECO_NETS=$(ECO_NETS) \
	  ECO_ROUTED_DEF=$(ECO_ROUTED_DEF) $(ECO_ROUTE_TOOL) -log $(ECO_ROUTE_STEM)_route.log flow/eco_route.tcl
	python3 flow/eco_splice.py $(ECO_PATCHED_DEF) $(ECO_ROUTE_STEM)_session.def $(ECO_NETS) \
	  $(ECO_ROUTE_STEM)_spliced.def
	LAYOUT_GRADE=$(ECO_ROUTE_GRADE) ECO_ROUTED_DEF=$(ECO_ROUTE_STEM)_spliced.def \
	  $(ECO_ROUTE_TOOL) -log $(ECO_ROUTE_STEM)_check.log flow/eco_drc.tcl
	python3 checks/wires_held.py $(ECO_PATCHED_DEF) $(ECO_ROUTE_STEM)_spliced.def --nets $(ECO_NETS) \
	  --lef $(ECO_ROUTE_TECH_LEF) > $(ECO_ROUTE_STEM)_wires_held.rpt || { cat $(ECO_ROUTE_STEM)_wires_held.rpt; exit 1; }
	cat $(ECO_ROUTE_STEM)_wires_held.rpt
	$(if $(ECO_BASE_DEF),python3 checks/wires_held.py $(ECO_BASE_DEF) $(ECO_ROUTE_STEM)_spliced.def --nets $(ECO_NETS) \
	  --lef $(ECO_ROUTE_TECH_LEF) > $(ECO_ROUTE_STEM)_wires_held_base.rpt || { cat $(ECO_ROUTE_STEM)_wires_held_base.rpt; exit 1; })
	$(if $(ECO_BASE_DEF),cat $(ECO_ROUTE_STEM)_wires_held_base.rpt)
	mv -f $(ECO_ROUTE_STEM)_spliced.def $(ECO_ROUTED_DEF)
