# The metal stepping routes on the compact derivative's settings unless a grade is named.
if {![info exists ::env(LAYOUT_GRADE)] || $::env(LAYOUT_GRADE) eq ""} {
  set ::env(LAYOUT_GRADE) rsu_compact
}
source flow/lib/common.tcl
source flow/rsu/setup.tcl
source flow/rsu/route.tcl
set_thread_count $route_threads

# PATCHED DESIGN
read_physical
read_def $::env(ECO_PATCHED_DEF)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# CHANGED NETS
set changed {}
set list_file [open $::env(ECO_NETS)]
foreach line [split [read $list_file] \n] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco route: $::env(ECO_NETS) names $name, which the patched design does not have"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "eco route: $name is a supply or special net"
  }
  dict set changed $name $net
}
close $list_file
if {[dict size $changed] == 0} {
  error "eco route: $::env(ECO_NETS) names no net"
}

# A changed net is routed whole, so wiring that the connection stage left on it goes.
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    puts "eco route: $name had wiring in the patched design, removed"
    odb::dbWire_destroy [$net getWire]
  }
}

# HELD NETS
# The router moves the wires of regular nets to make way, whatever their wire type or
# dont_touch, so every other net becomes a special net with its shapes as special wires,
# which both routers take as fixed obstructions. Only this session sees the change.
set held 0
set held_shapes 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set origin [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$origin xMin]}] \
          [expr {[$shape yMin] - [$origin yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  incr held
}
puts "eco route: [dict size $changed] nets to route, $held nets held with $held_shapes shapes"

# LAYERS
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ROUTE
set routed_def $::env(ECO_ROUTED_DEF)
set session_def [file rootname $routed_def]_session.def
global_route -congestion_iterations $congestion_iterations -verbose

# Antennas are cured with metal alone, because a metal stepping adds no cell.
detailed_route -droute_end_iter $route_end_iteration -output_drc [file rootname $routed_def]_drc.rpt \
  -verbose 1 -bridge_antennas

if {[llength [$block getInsts]] != $cells_before} {
  error "eco route: the router changed the cell count from $cells_before to [llength [$block getInsts]]"
}

# SESSION DEF
# flow/eco_splice.py takes the changed nets' wiring from it into the patched DEF.
write_def $session_def
