source flow/lib/common.tcl
source flow/rsu/setup.tcl
read_db [layout_dir]/pdn.odb

# BUMP PADS
# VSS pads sit half a pitch from the VDD pads in x and in y.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x [um [$die xMax]]
set die_y [um [$die yMax]]
set half [expr {$bump_size / 2.0}]
set pads(VDD) {}
set pads(VSS) {}
foreach net {VDD VSS} shift {0.0 0.5} {
  set first [expr {[lindex $bump_origin 0] + $shift * $bump_pitch}]
  for {set x $first} {$x < $die_x} {set x [expr {$x + $bump_pitch}]} {
    set first_y [expr {[lindex $bump_origin 1] + $shift * $bump_pitch}]
    for {set y $first_y} {$y < $die_y} {set y [expr {$y + $bump_pitch}]} {
      lappend pads($net) [list $x $y]
    }
  }
}

# FEED POINTS
# Several points along each M9 strap of the pad's net under the pad.
set sources [open [layout_dir]/power_sources.tcl w]
set toml [open [layout_dir]/power_sources.toml w]
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      }
    }
  }
  set points {}
  foreach pad $pads($net_name) {
    lassign $pad cx cy
    set fed 0
    foreach strap $straps {
      lassign $strap lx ly ux uy
      set x [expr {($lx + $ux) / 2.0}]
      set bottom [expr {max($ly, $cy - $half)}]
      set top [expr {min($uy, $cy + $half)}]
      if {abs($x - $cx) > $half || $top <= $bottom} {
        continue
      }
      for {set k 0} {$k < $bump_points_per_strap} {incr k} {
        set y [expr {$bottom + ($k + 0.5) * ($top - $bottom) / $bump_points_per_strap}]
        lappend points [list [format %.3f $x] [format %.3f $y]]
      }
      incr fed
    }
    if {$fed == 0} {
      error "no $net_name strap on M9 under the pad at $cx $cy"
    }
  }
  puts $sources "set power_sources($net_name) {$points}"
  set entries {}
  foreach point $points {
    lappend entries "\[\"M9\", [lindex $point 0], [lindex $point 1]\]"
  }
  puts $toml "sources.$net_name = \[[join $entries {, }]\]"
  puts "$net_name: [llength $pads($net_name)] pads, [llength $points] feed points"
}
close $sources
close $toml
