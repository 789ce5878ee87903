# GLOBAL ROUTE
# Capacity is cut most on the crowded lower layers, which speeds detailed routing.
# M6 keeps nearly all of its tracks, because it is the only horizontal layer over the
# SRAM columns, whose dense grid straps already take a quarter of it, and it needs
# no room for pin access there. M3 keeps one track in twenty more than before, since the
# vertical wires at the inner weight column's pin edge run on it, and one edge there was a
# track over at a cut of 0.35.
set clock_routing_layers M4-M7
set layer_adjustments {M2 0.45 M3 0.30 M4 0.1 M5 0.1 M6 0.05 M7 0.1}
set congestion_iterations 100
set keep_port_buffers 0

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
