source flow/lib/common.tcl
source flow/lib/clock.tcl
source flow/lib/report.tcl
source flow/rsu/setup.tcl
source flow/rsu/clock.tcl
load_stage placed
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set db [ord::get_db]
set block [ord::get_db_block]

# SRAM CLOCK PINS OFF THE TREE
set macro_clocks {}
foreach master $macro_masters {
  foreach inst [macros_of $master] {
    set pin [$inst findITerm $macro_clock_pin]
    lappend macro_clocks [list $inst [$pin getNet]]
    $pin disconnect
  }
}

# TREE
proc build_tree {} {
  clock_tree_synthesis -buf_list $::clock_buffers -root_buf $::clock_root_buffer \
    -max_slew $::clock_sink_slew -max_skew $::clock_max_skew -no_inverters
  estimate_parasitics -placement
}
build_tree

# CLOCK GATES
# Each gate takes the smallest size that drives its subtree within the slew, in
# its own threshold flavour; the tree is then built again around the new sizes.
proc size_clock_gates {} {
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(ICGx[0-9A-Z]+)_(ASAP7_75t_.*)$} $master_name -> size suffix]} {
      continue
    }
    set step [lsearch $::clock_gate_sizes $size]
    while {$step >= 0 && $step < [llength $::clock_gate_sizes] - 1
           && [pin_slew [$inst getName]/GCLK] > $::clock_gate_slew} {
      incr step
      replace_cell [get_cells [$inst getName]] [lindex $::clock_gate_sizes $step]_$suffix
      incr resized
    }
  }
  return $resized
}
set resized [size_clock_gates]
puts "clock gates resized: $resized steps"
if {$resized} {
  build_tree
}

# SRAM CLOCKS ON THE REGISTER TREE
# Each SRAM gets a buffer fed from the tree of its own clock net, at the
# parent of the leaf net whose driver stands nearest to the macro. The buffer
# stands halfway, so that neither the feed nor the macro net gets a long stub.
set index 0
foreach entry $macro_clocks {
  lassign $entry inst old_net
  set pin [$inst findITerm $macro_clock_pin]
  set pin_box [$pin getBBox]
  set x [$pin_box xMin]
  set y [$pin_box yMin]
  set nets [tree_nets $old_net 0]
  set parent_of [dict create]
  foreach item $nets {
    set net [lindex $item 0]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        dict set parent_of [[[[$iterm getInst] findITerm Y] getNet] getName] $net
      }
    }
  }
  set best ""
  foreach item $nets {
    set net [lindex $item 0]
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![drives_registers $net]} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq ""} {
    error "no leaf net of [$old_net getName] for [$inst getName]"
  }
  set feed [lindex $best 1]
  for {set level 0} {$level < $macro_clock_levels && [dict exists $parent_of [$feed getName]]} {incr level} {
    set feed [dict get $parent_of [$feed getName]]
  }
  set buffer [odb::dbInst_create $block [$db findMaster $macro_clock_buffer] macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lassign [[[net_driver $feed] getInst] getLocation] feed_x feed_y
  $buffer setLocation [expr {($feed_x + $x) / 2}] [expr {($feed_y + $y) / 2}]
  $buffer setPlacementStatus PLACED
  puts "[$inst getName]: clock from [$feed getName] by [$buffer getName]"
  incr index
}
connect_supplies
detailed_placement

# PORT BUDGETS AFTER THE TREE
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1

# REPAIR
# scan_en is left free here, so that the shift paths from QN to SI get their hold
# repair in the same pass.
unset_case_analysis [get_ports scan_en]

# PORT BUFFERS AND SCAN ENABLE
# Every port that switches gets a buffer of its own. The scan enable tree of the
# stitch was held as it was through placement; its nets are long once placed, so
# repair may now resize and buffer it.
buffer_ports -inputs -outputs
foreach inst [$block getInsts] {
  if {[string match scan_enable_* [$inst getName]]} {
    unset_dont_touch [get_cells [$inst getName]]
    unset_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
  }
}
unset_dont_touch [get_nets -of_objects [get_ports scan_en]]

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
check_placement
connect_supplies
set_case_analysis 0 [get_ports scan_en]

# TREE TIMING
estimate_parasitics -placement
stage_report cts
save_stage cts 1
