source flow/lib/common.tcl
source flow/rsu/setup.tcl
source flow/rsu/clock.tcl
set views $::env(VIEWS_DIR)
set_thread_count $thread_count

# ABSTRACT AND NETLIST
if {$::env(VIEW_PART) eq "abstract"} {
  read_db [layout_dir]/final.odb
  write_abstract_lef $views/$design.lef
  write_verilog $views/$design.v
  exit
}

# TIMING MODEL OF ONE CORNER
# The model's constraints are copies of the mode's files without set_driving_cell,
# whose cell would else be counted into every arc of the model. A stepping's files
# in a folder below constraints/ keep their place, since they source the base files.
set tag $::env(VIEW_CORNER)
set corner_tag(view) $tag
define_corners view
foreach lib [liberty_files view] {
  read_liberty -corner view $lib
}
read_db [layout_dir]/final.odb

set model_sdc $views/model_sdc
foreach path [glob constraints/*.sdc constraints/*/*.sdc] {
  set copy $model_sdc/[string range $path [string length constraints/] end]
  file mkdir [file dirname $copy]
  set in [open $path]
  set text [read $in]
  close $in
  set out [open $copy w]
  foreach line [split $text \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
      puts $out $line
    }
  }
  close $out
}
set ::clock_tree_built 1
read_constraints $model_sdc/[string range $::env(LAYOUT_SDC) [string length constraints/] end]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/${design}_$tag.spef
read_spef $views/${design}_$tag.spef
write_timing_model -library_name ${design}_$tag -cell_name $design $views/${design}_$tag.lib
