proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Port that clocks a pin, and the number of inverters on the way, through
# buffers, inverters and clock gates.
proc clock_root {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list "" $inverted]
    }
    if {[info exists ::clock_root_of([$net getName])]} {
      lassign $::clock_root_of([$net getName]) port below
      return [list $port [expr {($inverted + $below) % 2}]]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [list "" $inverted]
    }
    if {[string match *dbBTerm $driver]} {
      return [list [$driver getName] $inverted]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set inputs {}
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} {
          lappend inputs $candidate
        }
      }
      if {[llength $inputs] != 1} {
        error "clock of [$iterm getName] passes [$inst getName], which is no buffer or clock gate"
      }
      set next [lindex $inputs 0]
      if {[string match INV* [$master getName]]} {
        set inverted [expr {1 - $inverted}]
      }
    }
    set net [$next getNet]
  }
  error "clock of [$iterm getName] is too deep to trace"
}

proc remember_clock_root {iterm} {
  set root [clock_root $iterm]
  set ::clock_root_of([[$iterm getNet] getName]) $root
  return $root
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order instances along horizontal bands, alternating in direction, from the top.
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [inst_center $inst] x y
    set row [expr {-int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# One level of a buffer tree: loads in groups of at most fanout, each group
# behind a buffer at its centre. Returns the new buffers' input pins.
proc buffer_level {pins fanout cell prefix level} {
  set by_inst [dict create]
  foreach pin $pins {
    dict lappend by_inst [$pin getInst] $pin
  }
  set pins {}
  foreach inst [serpentine [dict keys $by_inst] [dbu [expr {5.0 * ($level + 1)}]]] {
    lappend pins {*}[dict get $by_inst $inst]
  }
  set groups [expr {([llength $pins] + $fanout - 1) / $fanout}]
  set size [expr {([llength $pins] + $groups - 1) / $groups}]
  set inputs {}
  for {set first 0} {$first < [llength $pins]} {incr first $size} {
    set group [lrange $pins $first [expr {$first + $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach pin $group {
      lassign [inst_center [$pin getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $group]
    set location [list [um [expr {$sum_x / $count}]] [um [expr {$sum_y / $count}]]]
    set names {}
    foreach pin $group {
      lappend names [$pin getName]
    }
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $names] -location $location \
                  -buffer_name ${prefix}_${level}_ -net_name ${prefix}_${level}_]
    lappend inputs [[ord::get_db_block] findITerm [get_full_name $buffer]/A]
  }
  return $inputs
}
