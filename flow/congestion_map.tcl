source flow/rsu/setup.tcl

read_db $::env(CONGESTION_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "no gcell grid in $::env(CONGESTION_ODB)"
}

# LAYERS
# Signal layers only, from the setup's routing range.
set layers {}
set inside 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {[$layer getName] eq $min_routing_layer} {
    set inside 1
  }
  if {$inside} {
    lappend layers $layer
  }
  if {[$layer getName] eq $max_routing_layer} {
    break
  }
}

set out [open $::env(CONGESTION_TABLE) w]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] $units"
puts -nonewline $out "layers"
foreach layer $layers {
  puts -nonewline $out " [$layer getName] [string index [$layer getDirection] 0]"
}
puts $out ""

# MACROS
# Each with the routing layers that its obstructions block.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set blocked {}
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      lappend blocked [$layer getName]
    }
  }
  set box [$inst getBBox]
  puts $out "macro [$inst getName] [$master getName]\
    [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lsort -unique $blocked]"
}

# GCELLS
# One line a gcell, its lower left corner, then capacity and usage of each layer.
set xs [$grid getGridX]
set ys [$grid getGridY]
lappend xs [$die xMax]
lappend ys [$die yMax]
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set line "gcell [lindex $xs $i] [lindex $ys $j] [lindex $xs $i+1] [lindex $ys $j+1]"
    foreach layer $layers {
      append line " [expr {int([$grid getCapacity $layer $i $j])}] [expr {int([$grid getUsage $layer $i $j])}]"
    }
    puts $out $line
  }
}
close $out
