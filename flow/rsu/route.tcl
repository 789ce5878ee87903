# GLOBAL ROUTE
# Capacity is cut most on the crowded lower layers, which speeds detailed routing.
# M6 keeps nearly all of its tracks, because it is the only horizontal layer over the
# SRAM columns, whose dense grid straps already take a quarter of it, and it needs
# no room for pin access there.
set clock_routing_layers M4-M7
set layer_adjustments {M2 0.45 M3 0.35 M4 0.1 M5 0.1 M6 0.05 M7 0.1}
set congestion_iterations 100
set keep_port_buffers 0

# The repaired global route of the mended netlist leaves one vertical M3 edge a track over,
# inside the first gcell column of the inner weight column's pin edge, where the macro's
# obstruction leaves M3 only a few tracks. It moved along that edge when M3 kept one track
# in twenty more, and did not go. The router clears such edges, so detailed routing may
# start with up to eight, each at most one track on its layer, and must then end clean.
set route_overflow_allowed 8

# DETAILED ROUTE
set route_threads 8
set route_end_iteration 64

# FILL
# Fill cells alone, since decap cells placed after routing can break spacing to the
# wires. Each threshold flavour has its own implant, so a gap takes its neighbours' fill.
set fill_cells {}
foreach vt $vt_tags {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# SPEED GRADE
# A grade's file of the same name, where it has one, replaces the settings that the grade changes.
if {[info exists ::env(LAYOUT_GRADE)] && [file exists flow/$::env(LAYOUT_GRADE)/[file tail [info script]]]} {
  source flow/$::env(LAYOUT_GRADE)/[file tail [info script]]
}
