source flow/lib/common.tcl
source flow/lib/clock.tcl
source flow/lib/report.tcl
source flow/rsu/setup.tcl
source flow/rsu/clock.tcl
source flow/rsu/route.tcl
# The stage that the fill follows: detailed routing, or a grade's hold mend on it.
set start detail_route
if {[info exists ::env(LAYOUT_FINAL_START)] && $::env(LAYOUT_FINAL_START) ne ""} {
  set start $::env(LAYOUT_FINAL_START)
}
load_stage $start
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# FILL
filler_placement $fill_cells
connect_supplies
check_placement

# RULES
detailed_route -check_only -output_drc [layout_dir]/final_drc.rpt

# DATABASE, DEF AND NETLIST
# Written before any extraction, which drops the router's patches.
save_stage final 1
write_verilog [layout_dir]/final.v

# FINAL TIMING
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
stage_report final
