set check_name "clock slew"
source [file join [file dirname [info script]] timing_session.tcl]
set limit_ps [setting CHECK_LIMIT_PS]

# CLOCK TREE
# Walk each clock from its source pins along wires and combinational arcs (buffers, inverters,
# gates, muxes). Pins with a register or latch arc end the walk, and so does any other pin
# without a combinational arc onward.
proc out_edges {pin} {
  set found {}
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      lappend found [$edges next]
    }
    $edges finish
  }
  return $found
}

proc is_macro {pin} {
  set instance [$pin instance]
  if {$instance eq "NULL"} {
    return 0
  }
  set master [[ord::get_db] findMaster [get_property $instance ref_name]]
  return [expr {$master ne "NULL" && [$master isBlock]}]
}

set tree_pins {}
set drivers {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sinks($name) {}
  set queue [get_property $clock sources]
  while {[llength $queue]} {
    set queue [lassign $queue driver]
    set driver_name [get_full_name $driver]
    if {[dict exists $drivers $driver_name]} {
      continue
    }
    dict set drivers $driver_name $driver
    dict set tree_pins $driver_name $driver
    foreach wire [out_edges $driver] {
      if {[$wire role] ne "wire"} {
        continue
      }
      set load [$wire to_pin]
      dict set tree_pins [get_full_name $load] $load
      set active ""
      set onward {}
      foreach arc [out_edges $load] {
        switch -- [$arc role] {
          combinational {
            lappend onward [$arc to_pin]
          }
          "Reg Clk to Q" - "Latch En to Q" {
            set active [[lindex [$arc timing_arcs] 0] from_edge_name]
          }
        }
      }
      if {$active ne ""} {
        set kind [expr {[is_macro $load] ? "macro" : "register"}]
        lappend sinks($name) [list $load $active $kind]
      } elseif {[llength $onward]} {
        lappend queue {*}$onward
      } elseif {[is_macro $load]} {
        lappend sinks($name) [list $load rise macro]
      }
    }
  }
}
if {![dict size $tree_pins]} {
  puts "clock slew ($label): no clock reaches any pin"
  exit 1
}

# PARASITICS OF THE TREE
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation "\n"] {
  set word [string trim $line]
  if {[dict exists $drivers $word] && ![get_property [dict get $drivers $word] is_port]} {
    lappend unannotated $word
  }
}
if {[llength $unannotated]} {
  puts "clock slew ($label): [llength $unannotated] clock nets have no parasitics,\
    first [lindex $unannotated 0]"
  exit 1
}

# SLEW AT EVERY TREE PIN
set worst 0.0
set worst_pin ""
set over {}
set unmeasured {}
dict for {name pin} $tree_pins {
  set slew 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [expr {max($slew, [$vertex slew $edge max] * 1e12)}]
    }
  }
  if {$slew <= 0.0} {
    lappend unmeasured $name
  }
  if {$slew > $limit_ps} {
    lappend over [list $slew $name]
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
}
puts [format "clock slew (%s): %d pins on %d clock nets, worst %.1f ps at %s, limit %s ps" \
        $label [dict size $tree_pins] [dict size $drivers] $worst $worst_pin $limit_ps]

# ARRIVAL AT REGISTERS AND MACROS
# Each sink's arrival is taken midway between its early and late arrival at its active edge,
# counted from the source clock's edge.
proc latency_ps {pin edge} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
    if {$path eq "NULL"} {
      continue
    }
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock} [$path tag] -> clock mark]} {
      continue
    }
    lassign [[sta::find_clock $clock] waveform] rise_time fall_time
    set edge_time [expr {$mark eq "^" ? $rise_time : $fall_time}]
    lappend times [expr {([$path arrival] - $edge_time) * 1e12}]
  }
  if {[llength $times] != 2} {
    return ""
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

set unclocked {}
foreach clock [lsort [array names sinks]] {
  set arrivals {}
  set count [dict create register 0 macro 0]
  foreach sink $sinks($clock) {
    lassign $sink pin edge kind
    set time [latency_ps $pin $edge]
    if {$time eq ""} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    lappend arrivals $time
    dict incr count $kind
  }
  if {![llength $arrivals]} {
    puts "clock $clock ($label): reaches no register or macro"
    lappend unclocked $clock
    continue
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "clock %s (%s): %d register and %d macro clock pins, insertion delay min %.1f\
    max %.1f mean %.1f ps, skew %.1f ps" $clock $label [dict get $count register] \
    [dict get $count macro] $low $high $mean [expr {$high - $low}]]
}

# VERDICT
set failed 0
if {[llength $over]} {
  puts "clock slew ($label): [llength $over] pins over $limit_ps ps"
  foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
    puts [format "  %.1f ps  %s" {*}$entry]
  }
  set failed 1
}
if {[llength $unmeasured]} {
  puts "clock slew ($label): no slew at [llength $unmeasured] pins, first [lindex $unmeasured 0]"
  set failed 1
}
if {[llength $unclocked]} {
  puts "clock slew ($label): no clock arrival at [llength $unclocked] sinks,\
    first [lindex $unclocked 0]"
  set failed 1
}
puts "clock slew ($label): [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
