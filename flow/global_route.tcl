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
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement
connect_supplies
global_route -end_incremental

# The incremental update reroutes only the nets that repair touched, so the whole
# design is routed once more to spread the congestion that they leave.
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file [layout_dir]/congestion_repaired.rpt -verbose

# TIMING ON ROUTES
estimate_parasitics -global_routing
stage_report global_route
save_stage global_route
