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

# CHANNELS BEHIND THE INNER STORE COLUMNS
# A grade may cap the density of the channel between the two columns of a store, where
# global placement can put band logic whose nets then cross the inner column on M6.
foreach {pattern density} $store_channel_density {
  set boxes {}
  foreach inst [macros_of $store_master] {
    if {[string match $pattern [$inst getName]]} {
      lappend boxes [$inst getBBox]
    }
  }
  set inner_west [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set inner_east [tcl::mathfunc::max {*}[lmap box $boxes {expr {[$box xMin] == $inner_west ? [$box xMax] : [continue]}}]]
  set outer_west [tcl::mathfunc::min {*}[lmap box $boxes {expr {[$box xMin] > $inner_west ? [$box xMin] : [continue]}}]]
  set core [[ord::get_db_block] getCoreArea]
  set box [list [um $inner_east] [um [$core yMin]] [um $outer_west] [um [$core yMax]]]
  lappend gap_caps [create_blockage -region $box -max_density $density]
}

set timing_options {}
if {$place_keep_resize ne ""} {
  lappend timing_options -keep_resize_below_overflow $place_keep_resize
}
global_placement -timing_driven -density $place_density -random_seed $place_seed {*}$timing_options
foreach blockage $gap_caps {
  odb::dbBlockage_destroy $blockage
}

report_design_area
save_stage global_place
write_verilog [layout_dir]/global_place.v
