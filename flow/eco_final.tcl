source flow/lib/common.tcl
source flow/lib/clock.tcl
source flow/lib/report.tcl
source flow/rsu/setup.tcl
source flow/rsu/clock.tcl
source flow/rsu/route.tcl

# ROUTED ECO
set_thread_count $thread_count
read_timing
read_physical
read_def $::env(ECO_ROUTED_DEF)
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
connect_supplies

# DATABASE, DEF AND NETLIST
save_stage final 1
write_verilog [layout_dir]/final.v

# FINAL TIMING
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
stage_report final
