source flow/lib/common.tcl
source flow/rsu/setup.tcl
load_stage scan_swap
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer

global_placement -timing_driven -density $place_density -random_seed $place_seed

report_design_area
save_stage global_place
write_verilog [layout_dir]/global_place.v
