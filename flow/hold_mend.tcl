source flow/lib/common.tcl
source flow/lib/clock.tcl
source flow/lib/report.tcl
source flow/rsu/setup.tcl
source flow/rsu/clock.tcl
source flow/rsu/route.tcl
set_thread_count $thread_count
read_timing

# A layout may mend a second time on the first mend's routes (flow/hold_mend_again.tcl).
set mend_from [expr {[info exists hold_mend_from] ? $hold_mend_from : "detail_route"}]
set mend_to [expr {[info exists hold_mend_to] ? $hold_mend_to : "hold_mend"}]
read_db [layout_dir]/$mend_from.odb
set block [ord::get_db_block]

# MODES AND PARASITICS
# Hold is judged on the routed wires in both modes at both corners, each mode in scenes of
# its own, with the parasitics read after the constraints as sign-off reads them.
set ::clock_tree_built 1
foreach {mode sdc} $modes {
  read_sdc -mode $mode $sdc
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_mode func
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [layout_dir]/$mend_to.spef
set scenes {}
foreach corner $corners {
  read_spef -corner $corner [layout_dir]/$mend_to.spef
  read_spef -name shift_$corner [layout_dir]/$mend_to.spef
  define_scene shift_$corner -mode shift -liberty [liberty_files $corner] -spef shift_$corner
  lappend scenes func $corner $corner shift $corner shift_$corner
}
set_mode func

# ENDS SHORT OF THE MARGIN
# The repair before routing leaves a few ends under its margin once the wires are routed.
# Each such register pin gets one cell of its own where its setup slack at the slow
# corner can take the cell's delay. An end that cannot take it is left as it is if it meets
# hold, and stops the flow if it misses.
proc end_slacks {kind scene limit {pins {}}} {
  set options [list -path_delay $kind -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -format end]
  if {$limit ne ""} {
    lappend options -slack_max $limit
  }
  if {[llength $pins]} {
    lappend options -to [get_pins $pins]
  }
  tee -variable text -quiet [concat report_checks $options]
  set slacks [dict create]
  foreach {line pin slack} [regexp -all -inline -line {^(\S+/\S+) .*?(-?[0-9.]+) \((?:VIOLATED|MET)\)$} $text] {
    dict set slacks $pin $slack
  }
  return $slacks
}

# An end whose hold path starts at an input port keeps the port margin: its hold is the port's
# minimum input delay, which the chip's timing of the sender decides, and it is the column
# inputs' setup that a buffer there would spend. An end launched inside the block gets the
# register margin, which keeps room for timing of the whole chip. Of each end under the larger
# margin, the paths from different start pins are read, worst first; where every path read
# starts at a port, the last one's slack stands for the paths inside the block.
proc launch_slacks {scene pins paths} {
  set slacks [dict create]
  foreach pin $pins {
    dict set slacks $pin [dict create port "" inside "" count 0 last ""]
  }
  set path_ends [find_timing_paths -path_delay min -scenes $scene -to [get_pins $pins] \
    -group_path_count 10000000 -endpoint_path_count $paths -unique_paths_to_endpoint]
  foreach path_end $path_ends {
    set pin [get_full_name [get_property $path_end endpoint]]
    if {![dict exists $slacks $pin]} {
      error "hold mend: a path ends at $pin, which was not asked for"
    }
    set slack [get_property $path_end slack]
    set kind [expr {[[get_property $path_end startpoint] is_top_level_port] ? "port" : "inside"}]
    set entry [dict get $slacks $pin]
    set worst [dict get $entry $kind]
    if {$worst eq "" || $slack < $worst} {
      dict set entry $kind $slack
    }
    dict incr entry count
    dict set entry last $slack
    dict set slacks $pin $entry
  }
  dict for {pin entry} $slacks {
    if {[dict get $entry count] == 0} {
      error "hold mend: no hold path read at $pin"
    }
    if {[dict get $entry inside] eq "" && [dict get $entry count] >= $paths} {
      dict set entry inside [dict get $entry last]
      dict set slacks $pin $entry
    }
  }
  return $slacks
}

set short [dict create]
set wide_margin [expr {max($hold_mend_margin, $hold_mend_register_margin)}]
foreach {mode corner scene} $scenes {
  set_mode $mode
  set candidates [dict keys [end_slacks min $scene $wide_margin]]
  if {![llength $candidates]} {
    continue
  }
  dict for {pin entry} [launch_slacks $scene $candidates $hold_mend_paths] {
    foreach {kind margin} [list port $hold_mend_margin inside $hold_mend_register_margin] {
      set slack [dict get $entry $kind]
      if {$slack eq "" || $slack >= $margin} {
        continue
      }
      if {![dict exists $short $pin] || $slack < [lindex [dict get $short $pin] 0]} {
        dict set short $pin [list $slack $kind]
      }
    }
  }
}
set_mode func
set setup [end_slacks max $report_corner "" [dict keys $short]]

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}
global_route -start_incremental
set mended {}
set left {}
dict for {pin found} $short {
  lassign $found hold kind
  set room [expr {[dict exists $setup $pin] ? [dict get $setup $pin] : "none"}]
  if {$room ne "none" && $room < $hold_mend_setup_room} {
    if {$hold < 0} {
      error "hold mend: $pin misses hold by $hold ps and has only $room ps of setup"
    }
    lappend left "$pin (hold $hold ps from $kind, setup $room ps)"
    continue
  }
  insert_buffer -buffer_cell $hold_mend_cell -load_pins [get_pins $pin] -buffer_name $hold_buffer_prefix \
    -net_name ${hold_buffer_prefix}_net
  lappend mended "$pin (hold $hold ps from $kind, setup $room ps)"
}

# PLACEMENT AND ROUTES
# Only the new cells move, and only the nets that reach them are routed again.
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend new_cells $inst
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
connect_supplies
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
set_thread_count $route_threads
detailed_route -droute_end_iter $route_end_iteration -output_drc [layout_dir]/${mend_to}_drc.rpt -verbose 1
set_thread_count $thread_count

# RESULT
save_stage $mend_to
write_report $mend_to.rpt "ends under $hold_mend_margin ps of hold slack from a port or $hold_mend_register_margin ps from inside the block: [dict size $short]
mended [llength $mended]:
  [join $mended "\n  "]
left, for want of setup slack [llength $left]:
  [join $left "\n  "]"
