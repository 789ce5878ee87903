if {![info exists ::env(LAYOUT_GRADE)] || $::env(LAYOUT_GRADE) eq ""} {
  set ::env(LAYOUT_GRADE) rsu_compact
}
source flow/lib/common.tcl
source flow/rsu/setup.tcl
source flow/rsu/route.tcl
set_thread_count $route_threads

# SPLICED DESIGN
read_physical
read_def $::env(ECO_ROUTED_DEF)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# RULES AND OPENS
# The whole design is checked as regular nets again, so the changed nets' wires meet the
# held wires here as they will in the mask.
set report [file rootname $::env(ECO_ROUTED_DEF)]_check
tee -variable checked [list detailed_route -check_only -output_drc $report.rpt]
if {![regexp {Number of violations = (\d+)} $checked -> violations]} {
  error "eco check: the router printed no violation count"
}
set wiring_faults [check_wiring]
set out [open $report.txt w]
puts $out "violations $violations"
puts $out "wiring_faults $wiring_faults"
close $out
puts "eco check: $violations violations, $wiring_faults wiring faults in $::env(ECO_ROUTED_DEF)"
if {$violations > 0 || $wiring_faults > 0} {
  error "eco check: $violations routing violations (listed in $report.rpt) and $wiring_faults wiring faults"
}
