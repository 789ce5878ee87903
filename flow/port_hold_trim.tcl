source flow/lib/common.tcl
source flow/rsu/setup.tcl
source flow/rsu/clock.tcl
set_thread_count $thread_count

# The mend on routes reads its constraints before the parasitics, so the mean clock arrival
# that the port delays count from is taken without wires, and the column inputs' ends read a
# few ps better at FF than in sign-off. This stage reads the fast corner alone with the
# parasitics ahead of the constraints, as sign-off does, and slows the cells of each
# port-launched path that is short of the margin by one threshold flavour at a time (SLVT to
# LVT to RVT). A flavour keeps the footprint and the pins, so no cell moves and no wire changes.
set corner_tag(trim) $corner_tag(fast)
define_corners trim
foreach lib [liberty_files trim] {
  read_liberty -corner trim $lib
}
# The stage follows the last round of the mend (LAYOUT_TRIM_FROM, hold_mend by default).
set trim_from hold_mend
if {[info exists ::env(LAYOUT_TRIM_FROM)] && $::env(LAYOUT_TRIM_FROM) ne ""} {
  set trim_from $::env(LAYOUT_TRIM_FROM)
}
read_db [layout_dir]/$trim_from.odb
set block [ord::get_db_block]

# PARASITICS AND MODES
# The parasitics are read again after the constraints, whose loads would else be lost.
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [layout_dir]/port_hold_trim.spef
read_spef -corner trim [layout_dir]/port_hold_trim.spef
set ::clock_tree_built 1
foreach {mode sdc} $modes {
  read_sdc -mode $mode $sdc
}
set_mode func
read_spef -corner trim [layout_dir]/port_hold_trim.spef
read_spef -name shift_trim [layout_dir]/port_hold_trim.spef
define_scene shift_trim -mode shift -liberty [liberty_files trim] -spef shift_trim
set scenes {func trim shift shift_trim}
set_mode func

# SHORT ENDS
# Hold slack (ps, the constraints' unit) of each end under the margin whose worst path starts
# at an input port.
proc short_port_ends {margin} {
  set ends [dict create]
  foreach {mode scene} $::scenes {
    set_mode $mode
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
                        -endpoint_path_count 1 -slack_max $margin] {
      if {![[get_property $path_end startpoint] is_top_level_port]} {
        continue
      }
      set pin [get_full_name [get_property $path_end endpoint]]
      set slack [get_property $path_end slack]
      if {![dict exists $ends $pin] || $slack < [lindex [dict get $ends $pin] 0]} {
        dict set ends $pin [list $slack $mode $scene]
      }
    }
  }
  set_mode func
  return $ends
}

# Cells of the worst hold path to a pin, from the end back to the port, without the end's register.
proc path_cells {mode scene pin} {
  set_mode $mode
  tee -variable text -quiet [list report_checks -path_delay min -scenes $scene -to [get_pins $pin] -format full]
  set_mode func
  set arrival [string range $text 0 [string first "data arrival time" $text]]
  set end_inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set cells {}
  foreach {line inst} [regexp -all -inline -line {^\s+[-0-9.]+\s+[-0-9.]+ [v^] (\S+)/\S+ \(\S+\)$} $arrival] {
    if {$inst ni $cells && $inst ne $end_inst} {
      lappend cells $inst
    }
  }
  return [lreverse $cells]
}

proc slower_master {master} {
  foreach {from to} {_SL _L _L _R} {
    if {[regexp "^(.*_ASAP7_75t)${from}\$" $master -> stem]} {
      return ${stem}${to}
    }
  }
  return ""
}

# TRIM
# An end with no cell left to slow is listed and left to sign-off, since this extraction reads
# the column inputs' ends up to about 3 ps apart from sign-off's in either direction.
set swapped {}
for {set round 1} {$round <= $port_hold_trim_rounds} {incr round} {
  set short [short_port_ends $port_hold_trim_margin]
  if {![dict size $short]} {
    break
  }
  dict for {pin found} $short {
    lassign $found slack mode scene
    foreach name [path_cells $mode $scene $pin] {
      # The grade holds its port buffers against removal, and a flavour keeps them buffers.
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[$inst isDoNotTouch] && ![string match BUF* $master]} {
        continue
      }
      set slower [slower_master $master]
      if {$slower eq "" || [get_lib_cells -quiet */$slower] eq ""} {
        continue
      }
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      replace_cell $name $slower
      $inst setDoNotTouch $held
      lappend swapped "$name $master -> $slower ($pin, [format %.2f $slack] ps in $mode, round $round)"
      break
    }
  }
}

set left {}
dict for {pin found} [short_port_ends $port_hold_trim_margin] {
  lappend left "$pin ([format %.2f [lindex $found 0]] ps in [lindex $found 1])"
}

# RESULT
save_stage port_hold_trim
write_report port_hold_trim.rpt "cells slowed by a flavour at port-launched ends under $port_hold_trim_margin ps at FF: [llength $swapped]
  [join $swapped "\n  "]
ends still under the margin, with no cell left to slow: [llength $left]
  [join $left "\n  "]"
