# SPARE CELLS
# Each cluster of spare_clusters is {name kind place mix}. A unit cluster stands at the given
# fractions {x y} of the sorted cell centres of the unit's instances, a port cluster at the
# middle of its ports' pins, spare_port_depth inside the core edge. Gate inputs are tied low
# by one tie cell a cluster and outputs stay open. Gates and ties are dont_touch, so no
# repair sizes, buffers or removes them; flip-flops are left free, so that the tree takes
# them as sinks, and scan stitching puts them on the chains of their clock.

proc spare_quantile {values fraction} {
  set sorted [lsort -integer $values]
  set index [expr {int(round($fraction * ([llength $sorted] - 1)))}]
  return [lindex $sorted $index]
}

proc spare_unit_point {pattern fractions} {
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || ![string match $pattern [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] == 0} {
    error "spare cluster: no cell matches $pattern"
  }
  lassign $fractions x_fraction y_fraction
  return [list [spare_quantile $xs $x_fraction] [spare_quantile $ys $y_fraction]]
}

proc spare_port_point {pattern} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set xs {}
  set ys {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] == 0} {
    error "spare cluster: no port matches $pattern"
  }
  set x [spare_quantile $xs 0.5]
  set y [spare_quantile $ys 0.5]
  set depth [dbu $::spare_port_depth]
  if {$x <= [$core xMin]} {
    set x [expr {[$core xMin] + $depth}]
  } elseif {$x >= [$core xMax]} {
    set x [expr {[$core xMax] - $depth}]
  } elseif {$y >= [$core yMax]} {
    set y [expr {[$core yMax] - $depth}]
  } else {
    set y [expr {[$core yMin] + $depth}]
  }
  return [list $x $y]
}

# A spare flop hangs on its clock's port net, so the tree takes it at the root.
proc spare_clock_net {clock} {
  set net [[[ord::get_db_block] findBTerm $clock] getNet]
  if {$net eq "NULL"} {
    error "spare flop: no net on port $clock"
  }
  return $net
}

# A cluster moves to the emptiest bin within spare_search of its point, with no macro or
# halo in it, so that legalization pushes no logic aside and no crowded channel fills up.
proc spare_open_spot {x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set bin [dbu $::spare_bin]
  set reach [expr {int($::spare_search / $::spare_bin)}]
  set west [expr {$x - ($reach + 0.5) * $bin}]
  set south [expr {$y - ($reach + 0.5) * $bin}]
  set span [expr {2 * $reach + 1}]
  set used [dict create]
  set blocked [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set type [[$inst getMaster] getType]
    set halo [expr {$type eq "BLOCK" ? [dbu $::back_halo] : 0}]
    set column_first [expr {max(0, int(floor(([$box xMin] - $halo - $west) / double($bin))))}]
    set column_last [expr {min($span - 1, int(floor(([$box xMax] + $halo - $west) / double($bin))))}]
    set row_first [expr {max(0, int(floor(([$box yMin] - $halo - $south) / double($bin))))}]
    set row_last [expr {min($span - 1, int(floor(([$box yMax] + $halo - $south) / double($bin))))}]
    if {$column_first > $column_last || $row_first > $row_last} {
      continue
    }
    for {set column $column_first} {$column <= $column_last} {incr column} {
      for {set row $row_first} {$row <= $row_last} {incr row} {
        if {$type eq "BLOCK"} {
          dict set blocked $column,$row 1
        } else {
          set overlap_x [expr {min([$box xMax], $west + ($column + 1) * $bin) - max([$box xMin], $west + $column * $bin)}]
          set overlap_y [expr {min([$box yMax], $south + ($row + 1) * $bin) - max([$box yMin], $south + $row * $bin)}]
          dict incr used $column,$row [expr {int($overlap_x * $overlap_y)}]
        }
      }
    }
  }
  set best {}
  for {set column 0} {$column < $span} {incr column} {
    for {set row 0} {$row < $span} {incr row} {
      set bin_x [expr {$west + $column * $bin}]
      set bin_y [expr {$south + $row * $bin}]
      if {[dict exists $blocked $column,$row] || $bin_x < [$core xMin] || $bin_y < [$core yMin] ||
          $bin_x + $bin > [$core xMax] || $bin_y + $bin > [$core yMax]} {
        continue
      }
      set fill [expr {[dict exists $used $column,$row] ? [dict get $used $column,$row] : 0}]
      set distance [expr {abs($column - $reach) + abs($row - $reach)}]
      set score [list $fill $distance]
      if {$best eq "" || [lindex $score 0] < [lindex $best 0] ||
          ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] < [lindex $best 1])} {
        set best [list $fill $distance [expr {int($bin_x + $bin / 4)}] [expr {int($bin_y + $bin / 2)}]]
      }
    }
  }
  if {$best eq ""} {
    error "spare cluster: no open bin near [um $x] [um $y]"
  }
  return [lrange $best 2 3]
}

# The scan enable is dont_touch from the swap on, so it is released for each connection.
proc spare_connect {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc place_spares {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set report {}
  foreach cluster $::spare_clusters {
    lassign $cluster name kind place mix
    switch $kind {
      unit {lassign $place pattern fractions; set point [spare_unit_point $pattern $fractions]}
      port {set point [spare_port_point $place]}
      default {error "spare cluster $name: unknown kind $kind"}
    }
    lassign [spare_open_spot {*}$point] x y

    # TIE
    set tie_master [$db findMaster $::spare_tie_cell]
    set tie [odb::dbInst_create $block $tie_master spare_${name}_tie]
    set low [odb::dbNet_create $block spare_${name}_low]
    foreach term [$tie_master getMTerms] {
      if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "OUTPUT"} {
        [$tie findITerm [$term getName]] connect $low
      }
    }
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set_dont_touch [get_cells [$tie getName]]

    # GATES AND FLOPS
    set index 0
    set offset [$tie_master getWidth]
    set cells 0
    set area 0.0
    foreach entry [dict get $::spare_mixes $mix] {
      lassign $entry master_name count clock
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spare cluster $name: no master $master_name"
      }
      for {set copy 0} {$copy < $count} {incr copy} {
        set inst [odb::dbInst_create $block $master spare_${name}_$index]
        incr index
        foreach term [$master getMTerms] {
          if {[$term getSigType] ni {SIGNAL CLOCK} || [$term getIoType] ne "INPUT"} {
            continue
          }
          set iterm [$inst findITerm [$term getName]]
          switch [$term getName] {
            CLK {spare_connect $iterm [spare_clock_net $clock]}
            SE {spare_connect $iterm $scan_enable}
            SI {}
            default {$iterm connect $low}
          }
        }
        # A spare flop's output gets a net, which the stitch takes to the next flop's scan input.
        if {[string match SDFH* $master_name]} {
          [$inst findITerm QN] connect [odb::dbNet_create $block [$inst getName]_out]
        }
        $inst setLocation [expr {$x + $offset}] $y
        $inst setPlacementStatus PLACED
        set offset [expr {$offset + [$master getWidth]}]
        if {![string match SDFH* $master_name]} {
          set_dont_touch [get_cells [$inst getName]]
        }
        incr cells
        set area [expr {$area + [master_area $master]}]
      }
    }
    set_dont_touch [get_nets [$low getName]]
    lappend report [format "spare cluster %s at %.2f %.2f um: %d cells, %.2f um2 (%s)" \
      $name [um $x] [um $y] $cells $area $mix]
  }
  connect_supplies
  return $report
}
