source flow/lib/common.tcl
source flow/rsu/setup.tcl
load_stage scan_stitch
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement
connect_supplies

# PLACED TIMING
estimate_parasitics -placement
set timing [layout_dir]/placed_timing.rpt
report_checks -corner $report_corner -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 1 > $timing
report_checks -corner fast -path_delay min -group_path_count 3 -digits 1 >> $timing
set measured [utilization]
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    incr cells
    if {[string match *_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
}
write_report placed.rpt [format "standard cells %d (SLVT %.1f%%), area %.1f um2, utilization %.2f%%
setup: worst slack %.1f ps, TNS %.1f ps
hold: worst slack %.1f ps" \
  $cells [expr {100.0 * $slvt / $cells}] [dict get $measured cells] [expr {100.0 * [dict get $measured utilization]}] \
  [expr {1e12 * [sta::worst_slack_cmd max]}] \
  [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
  [expr {1e12 * [sta::worst_slack_cmd min]}]]
report_cell_usage >> [layout_dir]/placed.rpt

save_stage placed 1
write_verilog [layout_dir]/placed.v
