source flow/lib/common.tcl
source flow/rsu/setup.tcl
load_stage $::env(UNIT_PATHS_STAGE)
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# WORST ENDPOINTS OF EACH UNIT
# Registers are grouped by the instance prefix of their unit, ports by their interface.
set units {
  packer u_packer.* data_store u_data_store.* weight_store u_weight_store.* array u_array.*
  expander u_expander.* sumcheck u_sumcheck.* sequencer u_sequencer.* challenge_port u_challenge_port.*
  result_port u_result_port.* register_port u_reg_port.*
}
set out [open [layout_dir]/unit_paths.rpt w]
foreach {unit pattern} $units {
  set cells [get_cells $pattern]
  if {[llength $cells] == 0} {
    error "unit $unit: no cell matches $pattern"
  }
  puts $out "UNIT $unit"
  tee -variable ends -quiet [list report_checks -corner $report_corner -path_delay max -to $cells \
    -group_path_count 5 -endpoint_path_count 1 -format end -digits 1]
  puts $out $ends
  tee -variable worst -quiet [list report_checks -corner $report_corner -path_delay max -to $cells \
    -fields {fanout capacitance} -digits 1]
  puts $out $worst
}
close $out
