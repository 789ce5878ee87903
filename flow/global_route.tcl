source flow/lib/common.tcl
source flow/lib/clock.tcl
source flow/lib/report.tcl
source flow/rsu/setup.tcl
source flow/rsu/clock.tcl
source flow/rsu/route.tcl
load_stage shift_hold
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer

# LAYERS
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ROUTE
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file [layout_dir]/congestion.rpt -verbose

# PORT BUFFERS
# A grade can hold the buffer of each port through the repairs below, which may otherwise
# take one out and leave the port on logic.
if {$keep_port_buffers} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
      continue
    }
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      set_dont_touch [get_cells [$buffer getName]]
    }
  }
}

# REPAIR ON ROUTES
# scan_en is free, as in the tree stage, for the hold of the shift paths.
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin $setup_margin

# Slack beyond the margin goes back into area and leakage, which leaves room for
# the hold buffers of a later stepping.
repair_timing -recover_power 100 -setup_margin $recovery_setup_margin
repair_hold
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement
connect_supplies
global_route -end_incremental

# The incremental update reroutes only the nets that repair touched, so the whole
# design is routed once more to spread the congestion that they leave.
tee -variable routed [list global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file [layout_dir]/congestion_repaired.rpt -verbose]

# OVERFLOW
# Detailed routing starts at zero overflow, as the router's final congestion total gives it.
# The last overflow line of the log comes from the pass before the final one, so it is not read.
if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+(\d+) / +(\d+) / +(\d+)\s*$} $routed -> horizontal vertical overflow]} {
  error "global route: the final congestion report has no total"
}
write_report global_route_overflow.rpt \
  "overflow $overflow tracks (largest on one edge: horizontal $horizontal, vertical $vertical)"
# A layout may start detailed routing with a few single-track edges over (route_overflow_allowed),
# which its detailed route must then clear with no violation left.
set allowed [expr {[info exists route_overflow_allowed] ? $route_overflow_allowed : 0}]
set edge_worst 0
foreach {line layer_horizontal layer_vertical} [regexp -all -inline -line {^M\d+\s+\d+\s+\d+\s+\S+%\s+(\d+) / +(\d+) / +\d+\s*$} $routed] {
  set edge_worst [expr {max($edge_worst, $layer_horizontal, $layer_vertical)}]
}
if {$overflow > $allowed || ($overflow > 0 && $edge_worst > 1)} {
  save_stage global_route_overflowed
  error "global route: $overflow tracks over capacity, and detailed routing needs at most $allowed"
}

# TIMING ON ROUTES
estimate_parasitics -global_routing
stage_report global_route
save_stage global_route
