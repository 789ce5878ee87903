source flow/lib/common.tcl
source flow/lib/clock.tcl
source flow/lib/report.tcl
source flow/rsu/setup.tcl
source flow/rsu/clock.tcl
source flow/rsu/route.tcl

set round $::env(ECO_ROUND)
set repair $::env(ECO_REPAIR)
set thread_count 4                   ;# the router alone takes route_threads
set_thread_count $thread_count

# LIBRARIES AND DATABASE
read_timing
read_db $::env(ECO_START)
set block [ord::get_db_block]

# MODES AND PARASITICS
# The functional mode takes the corners' own scenes, and shift mode a scene a corner of its
# own. The parasitics are read after the constraints, whose set_load they would otherwise miss.
set ::clock_tree_built 1
set b0_modes {func constraints/b0/func.sdc shift constraints/b0/shift.sdc}
foreach {mode sdc} $b0_modes {
  read_sdc -mode $mode $sdc
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set spef(slow) $::env(ECO_SPEF_SLOW)
set spef(fast) $::env(ECO_SPEF_FAST)
set scenes {}
foreach corner $corners {
  read_spef -corner $corner $spef($corner)
  read_spef -name shift_$corner $spef($corner)
  define_scene shift_$corner -mode shift -liberty [liberty_files $corner] -spef shift_$corner
  lappend scenes func $corner $corner shift $corner shift_$corner
}
set_mode func

# FIGURES
# Slew is read with scan_en free, since sign-off reads the slew of its nets although both
# modes hold it constant. Data pins carry the 110 ps limit, clock pins their own.
set clock_slew_limit 100.0           ;# ps
proc slew_violators {} {
  set found {}
  unset_case_analysis [get_ports scan_en]
  foreach corner $::corners {
    tee -variable text -quiet [list report_check_types -max_slew -violators -scenes $corner -digits 1]
    set data {}
    set clock {}
    foreach {line pin limit} [regexp -all -inline -line {^(\S+)[ \t]+([0-9.]+)[ \t].*\(VIOLATED\)$} $text] {
      if {[string first / $pin] >= 0} {
        set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
      } else {
        set net [get_full_name [get_nets -of_objects [get_ports $pin]]]
      }
      if {$limit <= $::clock_slew_limit && $net ni $clock} {
        lappend clock $net
      } elseif {$limit > $::clock_slew_limit && $net ni $data} {
        lappend data $net
      }
    }
    dict set found $corner [list $data $clock]
  }
  set_case_analysis 0 [get_ports scan_en]
  return $found
}

proc hold_violators {scene} {
  tee -variable text -quiet [list report_checks -path_delay min -scenes $scene -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0 -format end]
  return [regexp -all -line {\(VIOLATED\)$} $text]
}

# Figures on the parasitics read, and the count of nets and ends that still fail.
proc round_figures {label} {
  set ::open_items 0
  set text "$label\n"
  dict for {corner nets} [slew_violators] {
    lassign $nets data clock
    append text [format "  data nets over 110 ps at %s: %d %s\n" $corner [llength $data] [lrange $data 0 4]]
    append text [format "  clock nets over 100 ps at %s: %d %s\n" $corner [llength $clock] [lrange $clock 0 4]]
    incr ::open_items [expr {[llength $data] + [llength $clock]}]
  }
  foreach {mode corner scene} $::scenes {
    set count [hold_violators $scene]
    append text [format "  hold %s %s: WNS %s ps, TNS %s ps, %d violations\n" $mode $corner \
      [worst_slack min $scene] [total_slack min $scene] $count]
    incr ::open_items $count
  }
  foreach {mode corner scene} $::scenes {
    if {$corner eq $::report_corner} {
      set worst [worst_slack max $scene]
      append text [format "  setup %s %s: WNS %s ps, TNS %s ps\n" $mode $corner $worst [total_slack max $scene]]
      incr ::open_items [expr {$worst < 0}]
    }
  }
  return $text
}

# A check of the last round repairs nothing and fails while anything is open. A round with
# nothing open writes its start unchanged.
if {$repair} {
  set figures [round_figures "round $round, start"]
} else {
  set figures [round_figures "after round $round"]
}
puts $figures
if {!$repair} {
  write_report eco_check.rpt $figures
  exit [expr {$open_items > 0}]
}
if {$open_items == 0} {
  save_stage final 1
  write_verilog [layout_dir]/final.v
  write_report eco_round.rpt "$figures  nothing open, no change\n"
  exit
}

# START STATE
# Cells and the pins of each net before the edits, to find what was added, resized, moved
# and rewired.
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set start_pins [dict create]
foreach net [$block getNets] {
  dict set start_pins [$net getName] [net_pins $net]
}

# REPAIR
# scan_en is left free as in the layout flow, so that slew repair sees its nets and hold
# repair the shift paths from QN to SI. Setup repair may size, buffer, clone and swap pins,
# which the frozen logic allows, but rebuilds no logic. No repair moves cells for wire length.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
set eco_slew_margin 5                ;# percent of 110 ps, for the wires still to be routed
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $setup_margin -skip_remap -skip_cell_moves
set eco_hold_margin 2                ;# ps, for new wires and the timer's small offset from sign-off
repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves -max_buffer_percent $hold_buffer_percent

# LEFTOVER HOLD MISSES
# Hold repair can leave a few ends behind. Each register pin among them gets a buffer of
# its own, the cell that the floorplan left room for, named like the repair's buffers so
# that the hold-buffer count sees it.
set leftovers {}
foreach {mode corner scene} $scenes {
  tee -variable text -quiet [list report_checks -path_delay min -scenes $scene -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0 -format end]
  foreach {line pin} [regexp -all -inline -line {^(\S+/\S+) .*\(VIOLATED\)$} $text] {
    if {$pin ni $leftovers} {
      lappend leftovers $pin
    }
  }
}
foreach pin $leftovers {
  insert_buffer -buffer_cell $hold_buffer_cell -load_pins [get_pins $pin] -buffer_name $hold_buffer_prefix \
    -net_name ${hold_buffer_prefix}_net
}
puts "hold ends mended by hand: [llength $leftovers]"
set_case_analysis 0 [get_ports scan_en]

# CHANGES
set added {}
set resized [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend added $inst
  } elseif {[lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
    dict set resized $name $inst
  }
}
set removed 0
dict for {name start} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

# PLACEMENT
# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells [$inst getName]]
      && ![dict exists $resized [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set moved {}
dict for {name start} $start_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne [lindex $start 1]} {
    lappend moved $inst
  }
}

# REROUTE
# Every net whose pins changed, or that reaches a new, resized or moved cell, loses its wires
# and is routed again.
set touched [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net])} {
    dict set touched $name $net
  }
}
foreach inst [concat $added [dict values $resized] $moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# The kit's LEF has no antenna rules, so the new wires need no antenna pass.
set_thread_count $route_threads
detailed_route -droute_end_iter $route_end_iteration -output_drc [layout_dir]/eco_route_drc.rpt -verbose 1
set_thread_count $thread_count

# FILL
filler_placement $fill_cells
connect_supplies
check_placement
detailed_route -check_only -output_drc [layout_dir]/final_drc.rpt

# DATABASE, DEF AND NETLIST
save_stage final 1
write_verilog [layout_dir]/final.v

set hold_added 0
foreach inst $added {
  if {[regexp "^${hold_buffer_prefix}\[0-9\]+\$" [$inst getName]]} {
    incr hold_added
  }
}
append figures [format "  cells added %d (hold buffers %d), resized %d, moved %d, removed %d, nets rerouted %d\n" \
  [llength $added] $hold_added [dict size $resized] [llength $moved] $removed [dict size $touched]]
write_report eco_round.rpt $figures

# The round fails on any violation that the router left.
if {[file size [layout_dir]/final_drc.rpt] > 0} {
  error "router violations left, see [layout_dir]/final_drc.rpt"
}
