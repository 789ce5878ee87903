source flow/lib/common.tcl
source flow/lib/clock.tcl
source flow/lib/report.tcl
source flow/rsu/setup.tcl
source flow/rsu/clock.tcl
source flow/rsu/route.tcl
load_stage global_route
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# ROUTE
set_thread_count $route_threads
detailed_route -droute_end_iter $route_end_iteration -output_drc [layout_dir]/detail_route_drc.rpt -verbose 1

# A layout that started from a global route with edges over capacity must leave no violation.
if {[info exists route_overflow_allowed] && $route_overflow_allowed > 0} {
  set drc [open [layout_dir]/detail_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
  if {$violations > 0} {
    error "detailed route: $violations violations left"
  }
  puts "detailed route: no violation left"
}

# ROUTED TIMING
# Write the database first: extraction drops the router's patches.
save_stage detail_route
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
stage_report detail_route
