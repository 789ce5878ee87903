# Nets of a clock tree below a net, each with its depth in cells. The walk passes
# buffers and inverters, and clock gates too unless told to stop at them.
proc tree_nets {root {through_gates 1}} {
  set nets [list [list $root 0]]
  set index 0
  while {$index < [llength $nets]} {
    lassign [lindex $nets $index] net depth
    incr index
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master_name]} {
        set output_pin Y
      } elseif {$through_gates && [string match ICG* $master_name]
                && [[$iterm getMTerm] getName] eq "CLK"} {
        set output_pin GCLK
      } else {
        continue
      }
      set output [[$inst findITerm $output_pin] getNet]
      if {$output ne "NULL"} {
        lappend nets [list $output [expr {$depth + 1}]]
      }
    }
  }
  return $nets
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
        && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Worst slew in ps at a pin, over both edges and every loaded corner.
proc pin_slew {name} {
  set slew 0.0
  foreach vertex [[sta::find_pin $name] vertices] {
    foreach edge {rise fall} {
      set slew [expr {max($slew, [$vertex slew $edge max] * 1e12)}]
    }
  }
  return $slew
}

# Worst slew over every pin of the clock trees, with the pin.
proc worst_clock_slew {clock_ports} {
  set block [ord::get_db_block]
  set worst {0.0 none}
  foreach port $clock_ports {
    foreach entry [tree_nets [[$block findBTerm $port] getNet]] {
      foreach iterm [[lindex $entry 0] getITerms] {
        set slew [pin_slew [pin_name $iterm]]
        if {$slew > [lindex $worst 0]} {
          set worst [list $slew [pin_name $iterm]]
        }
      }
    }
  }
  return $worst
}

# HOLD REPAIR
# A grade may open delay cells to hold repair alone (hold_delay_cells) and add options
# to the repair (hold_repair_options). A0 has neither.
proc repair_hold {} {
  if {[llength $::hold_delay_cells]} {
    unset_dont_use $::hold_delay_cells
  }
  repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent $::hold_buffer_percent {*}$::hold_repair_options
  if {[llength $::hold_delay_cells]} {
    set_dont_use $::hold_delay_cells
  }
}
