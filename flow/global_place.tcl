source flow/lib/common.tcl
source flow/rsu/setup.tcl
load_stage scan_swap
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# GAPS BETWEEN STACKED STORES
# Nets between the west and the east of the die cross each pair of store columns below
# M5 only through the gap between its stacked macros, so a density cap keeps tracks
# free there. The caps hold for global placement only, since the taps in the gaps are
# fixed under them.
# The cap reaches past the pin edges, where the nets crowd into a gap.
set gap_caps {}
foreach box [store_gaps] {
  lassign $box west low east high
  set box [list [expr {$west - $store_gap_entry}] $low [expr {$east + $store_gap_entry}] $high]
  lappend gap_caps [create_blockage -region $box -max_density $store_gap_density]
}

global_placement -timing_driven -density $place_density -random_seed $place_seed
foreach blockage $gap_caps {
  odb::dbBlockage_destroy $blockage
}

report_design_area
save_stage global_place
write_verilog [layout_dir]/global_place.v
