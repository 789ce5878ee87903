set check_name "hold reserve"
source [file join [file dirname [info script]] timing_session.tcl]
set inside_ps [setting CHECK_INSIDE_PS]
set port_ps [setting CHECK_PORT_PS]

# WORST HOLD BY LAUNCH
# Ends launched inside the block start at a register or macro clock pin, the others at an input
# port. Each path group gives its worst path, and the worst of them is the group's figure, in the
# SDC's unit (ps).
proc worst_hold {points} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay min -from $points -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path_end startpoint]] \
                   [get_full_name [get_property $path_end endpoint]]]
    }
  }
  return $worst
}

set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact $clock_sources [get_full_name $port]] < 0} {
    lappend inputs $port
  }
}
set launch_pins [all_registers -clock_pins]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"]] {
  if {[string match */clk [get_full_name $pin]]} {
    lappend launch_pins $pin
  }
}
set status 0
foreach {group points bar} [list inside $launch_pins $inside_ps port $inputs $port_ps] {
  set worst [worst_hold $points]
  if {$worst eq ""} {
    puts "hold reserve ($label): no path launched at the $group ends"
    exit 2
  }
  lassign $worst slack start end
  set verdict [expr {$slack >= $bar ? "pass" : "FAIL"}]
  puts [format "hold reserve (%s): %s worst %.2f ps, bar %.1f ps, %s, %s to %s" $label $group $slack $bar $verdict $start $end]
  if {$slack < $bar} {
    set status 1
  }
}
exit $status
