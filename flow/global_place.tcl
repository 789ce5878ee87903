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
set gap_caps {}
set core [[ord::get_db_block] getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach pattern [list $data_store_pattern $weight_store_pattern] {
  set boxes {}
  foreach inst [macros_of $store_master] {
    if {[string match $pattern [$inst getName]]} {
      lappend boxes [$inst getBBox]
    }
  }
  set west [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set east [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set low [tcl::mathfunc::max {*}[lmap box $boxes {expr {[$box yMax] < $middle ? [$box yMax] : [continue]}}]]
  set high [tcl::mathfunc::min {*}[lmap box $boxes {expr {[$box yMin] > $middle ? [$box yMin] : [continue]}}]]
  lappend gap_caps [create_blockage -region [lmap value [list $west $low $east $high] {um $value}] \
    -max_density $store_gap_density]
}

# The channel between the transpose and data columns faces the data macros' back edges
# and is crossed by the packer's nets to them.
set transpose_east [tcl::mathfunc::max {*}[lmap inst [macros_of $transpose_master] {[$inst getBBox] xMax}]]
set data_west [tcl::mathfunc::min {*}[lmap inst [macros_of $store_master] {
  expr {[string match $data_store_pattern [$inst getName]] ? [[$inst getBBox] xMin] : [continue]}}]]
lappend gap_caps [create_blockage -region [lmap value [list $transpose_east [$core yMin] $data_west [$core yMax]] {um $value}] \
  -max_density $store_gap_density]

global_placement -timing_driven -density $place_density -random_seed $place_seed
foreach blockage $gap_caps {
  odb::dbBlockage_destroy $blockage
}

report_design_area
save_stage global_place
write_verilog [layout_dir]/global_place.v
