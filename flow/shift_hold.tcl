source flow/lib/common.tcl
source flow/lib/clock.tcl
source flow/lib/report.tcl
source flow/rsu/setup.tcl
source flow/rsu/clock.tcl
load_stage cts

# HOLD IN SHIFT MODE
# The functional view cuts the scan inputs and leaves the scan outputs untimed, so
# their hold to the first and from the last flop of each chain is repaired here.
set ::clock_tree_built 1
read_constraints [lindex $modes [expr {[lsearch $modes shift] + 1}]]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
repair_hold
detailed_placement
check_placement
connect_supplies

estimate_parasitics -placement
stage_report shift_hold
save_stage shift_hold
