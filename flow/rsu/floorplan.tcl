set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set core_cy [expr {($core_ly + $core_uy) / 2.0}]

# MACRO GROUPS
set transpose [macros_of $transpose_master]
set data {}
set weight {}
foreach inst [macros_of $store_master] {
  if {[string match $data_store_pattern [$inst getName]]} {
    lappend data $inst
  } elseif {[string match $weight_store_pattern [$inst getName]]} {
    lappend weight $inst
  }
}
if {[llength $transpose] != 4 || [llength $data] != 4 || [llength $weight] != 4} {
  error "expected 4 transpose, 4 data and 4 weight memories, found\
    [llength $transpose], [llength $data], [llength $weight]"
}

# Macro corners go on 0.432 um in x (sites and M5 tracks) and 2.16 um in y
# (rows and M4 tracks), so every pin of either orientation lands on a track.
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# Place a column of macros bottom up, centred on the core.
proc place_column {insts x gap orient} {
  lassign [master_size [lindex $insts 0]] width height
  set total [expr {[llength $insts] * $height + ([llength $insts] - 1) * $gap}]
  set y [expr {$::core_cy - $total / 2.0}]
  if {$total > $::core_uy - $::core_ly - 2.0 * [lindex $::row_halo 1]} {
    error "a column of [llength $insts] [[[lindex $insts 0] getMaster] getName] does not fit the core height"
  }
  foreach inst $insts {
    place_macro -macro_name [$inst getName] -orientation $orient \
      -location [list [snap $x 0.432] [snap $y 2.16]]
    set y [expr {$y + $height + $gap}]
  }
  return [expr {[snap $x 0.432] + $width}]
}

# MACRO COLUMNS, WEST TO EAST
# The transpose memories stand in one column with their pins to the packer channel.
# Each store pair faces east on the data side and west on the weight side, so the
# inner columns' pins open onto the array band and the outer columns' onto the
# channel behind them. A read bus then crosses at most one macro.
lassign [master_size [lindex $transpose 0]] transpose_width
lassign [master_size [lindex $data 0]] store_width
set data_pair [dict get $store_pairs data]
set weight_pair [dict get $store_pairs weight]
set pair_width(facing,data) $data_channel
set pair_width(facing,weight) $weight_channel
set pair_width(back_to_back,data) $pair_gap
set pair_width(back_to_back,weight) $pair_gap
set fixed_width [expr {$transpose_width + 4 * $store_width + $ingress_band + $packer_channel \
                         + $pair_width($data_pair,data) + $pair_width($weight_pair,weight) + $east_band}]
set array_band [expr {$core_ux - $core_lx - $fixed_width}]

# A pair back to back turns its outer column's pins away from the band, toward the packer
# channel (data) or the east band (weight).
set outer_orient(data) [expr {$data_pair eq "back_to_back" ? "R0" : "MY"}]
set outer_orient(weight) [expr {$weight_pair eq "back_to_back" ? "MY" : "R0"}]
set x [expr {$core_lx + $ingress_band}]
set x [place_column $transpose $x $transpose_gap MY]
set x [place_column [lrange $data 0 1] [expr {$x + $packer_channel}] $store_gap $outer_orient(data)]
set x [place_column [lrange $data 2 3] [expr {$x + $pair_width($data_pair,data)}] $store_gap MY]
set x [place_column [lrange $weight 0 1] [expr {$x + $array_band}] $store_gap R0]
set x [place_column [lrange $weight 2 3] [expr {$x + $pair_width($weight_pair,weight)}] $store_gap $outer_orient(weight)]
if {$array_band < $array_band_min} {
  error [format "array band %.2f um is narrower than the %.2f um that its cells need" $array_band $array_band_min]
}
puts [format "array band %.2f um, east band %.2f um" $array_band [expr {$core_ux - $x}]]

# SLITS IN THE TRANSPOSE COLUMN
# The gaps between stacked transpose macros are too narrow for the ingress bus, and
# nets routed through them crowd the packer channel at their ends. Routing below M5
# is closed there, so the bus crosses the column on M6.
# The closure stops short of the macros' pin edge, so that it keeps spacing to their pins, and
# short of their ends by a setting of its own, since a slit narrower than A0's needs no room there.
set tech [ord::get_db_tech]
set inset [dbu $transpose_slit_inset]
set end_inset [dbu $transpose_slit_end_inset]
foreach lower [lrange $transpose 0 end-1] upper [lrange $transpose 1 end] {
  set below [$lower getBBox]
  set above [$upper getBBox]
  foreach layer $transpose_slit_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [$below xMin] [expr {[$below yMax] + $end_inset}] [expr {[$below xMax] - $inset}] [expr {[$above yMin] - $end_inset}]
  }
}

foreach inst [concat $transpose $data $weight] {
  $inst setPlacementStatus FIRM
}

# KEEP-OUT HALOS
# Pin edge: room for the read registers and the hold buffers of the inputs.
set hold_area [master_area [[ord::get_db] findMaster $hold_buffer_cell]]
set register_area [master_area [[ord::get_db] findMaster $read_register_cell]]
foreach master_name [list $transpose_master $store_master] {
  set master [[ord::get_db] findMaster $master_name]
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  set room [expr {$inputs * $hold_buffers_per_input * $hold_area + $outputs * $register_area}]
  set depth [expr {$room / ([um [$master getHeight]] * $pin_edge_density)}]
  set pin_halo($master_name) [expr {ceil($depth / 0.054) * 0.054}]
  puts [format "%s: %d inputs, %d outputs, pin edge halo %.3f um" \
          $master_name $inputs $outputs $pin_halo($master_name)]
}
foreach inst [concat $transpose $data $weight] {
  set master_name [[$inst getMaster] getName]
  set_macro_halo -macro_name [$inst getName] \
    -halo [list $pin_halo($master_name) $back_halo $back_halo $back_halo]
}
block_macro_channels

# PLACEMENT REGIONS
# Registers matched by name are held inside a box, and their logic follows them.
# A register joins only the first region that matches it.
proc region_of {name box patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "no cell matches $patterns"
  }
  puts [format "%s: %d cells in %.2f %.2f %.2f %.2f" $name $members {*}$box]
}

# Each boundary register keeps the whole of its port budget for the wire from its pin.
foreach {edge patterns} $port_registers {
  if {$edge eq "west"} {
    set strip [list $core_lx $core_ly [expr {$core_lx + $port_register_depth}] $core_uy]
  } else {
    set strip [list [expr {$core_ux - $port_register_depth}] $core_ly $core_ux $core_uy]
  }
  region_of port_registers_$edge $strip $patterns
}

# PINS
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# Track nearest to a coordinate, on the tracks of a layer across that layer's direction.
proc nearest_track {layer value} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  return [expr {$origin + round(double($value - $origin) / $step) * $step}]
}

# Every signal pin of an existing layout, with its layer and shape, read from that layout's DEF.
# Scaled, each pin keeps its edge, layer and shape, and its centre moves to the same fraction
# of the edge's length in this die, on the nearest track, so that the order along every edge holds.
proc copy_pins {def {scaled 0}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set in [open $def]
  set text [read $in]
  close $in
  if {![regexp {\nPINS [0-9]+ ;\n(.*?)\nEND PINS} $text -> section]} {
    error "copy_pins: $def has no PINS section"
  }
  if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $text -> source_x source_y]} {
    error "copy_pins: $def has no die area from the origin"
  }
  set die [$block getDieArea]
  set die_x [$die xMax]
  set die_y [$die yMax]
  set entries {}
  foreach line [split $section \n] {
    if {[regexp {^\s+- \S+ \+ NET} $line]} {
      lappend entries $line
    } else {
      lset entries end "[lindex $entries end] $line"
    }
  }
  set copied {}
  foreach entry $entries {
    if {![regexp {^\s+- (\S+) \+ NET} $entry -> name] || ![string match {*USE SIGNAL*} $entry]} {
      continue
    }
    set name [string map {\\ {}} $name]
    if {![regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x1 y1 x2 y2]
        || ![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $entry -> x y]} {
      error "copy_pins: pin $name of $def has no single shape placed north"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "copy_pins: $def has pin $name, which this design lacks"
    }
    set lx [expr {$x + $x1}]
    set ly [expr {$y + $y1}]
    set ux [expr {$x + $x2}]
    set uy [expr {$y + $y2}]
    if {$scaled} {
      set tech_layer [$tech findLayer $layer]
      if {$lx == 0 || $ux == $source_x} {
        set centre [nearest_track $tech_layer [expr {round(($ly + $uy) / 2.0 * $die_y / $source_y)}]]
        set half [expr {($uy - $ly) / 2}]
        set ly [expr {$centre - $half}]
        set uy [expr {$centre + $half}]
        if {$ux == $source_x} {
          set lx [expr {$die_x - ($source_x - $lx)}]
          set ux $die_x
        }
      } elseif {$uy == $source_y} {
        set centre [nearest_track $tech_layer [expr {round(($lx + $ux) / 2.0 * $die_x / $source_x)}]]
        set half [expr {($ux - $lx) / 2}]
        set lx [expr {$centre - $half}]
        set ux [expr {$centre + $half}]
        set ly [expr {$die_y - ($source_y - $ly)}]
        set uy $die_y
      } else {
        error "copy_pins: pin $name of $def is on no west, east or north edge"
      }
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$tech findLayer $layer] $lx $ly $ux $uy
    $pin setPlacementStatus PLACED
    lappend copied $name
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0} {
      error "copy_pins: [$bterm getName] has no pin in $def"
    }
  }
  puts "copied [llength $copied] pins from $def"
}

# A grade takes the pins of the part whose place it takes (LAYOUT_PIN_SOURCE).
if {[info exists ::env(LAYOUT_PIN_SOURCE)] && $::env(LAYOUT_PIN_SOURCE) ne ""} {
  copy_pins $::env(LAYOUT_PIN_SOURCE) $pins_scaled
} else {
  set die [$block getDieArea]
  place_pin -pin_name $clock_pin -layer $clock_pin_layer \
    -location [list [snap [expr {[um [$die dx]] / 2.0}] 0.048] [um [$die yMax]]] \
    -force_to_die_boundary
  set_io_pin_constraint -pin_names [port_names $pins_west] -region left:*
  set_io_pin_constraint -pin_names [port_names $pins_east] -region right:*
  set_io_pin_constraint -pin_names [port_names [lsearch -all -inline -not $pins_north $clock_pin]] \
    -region top:*
  place_pins -hor_layers $pin_layers_west_east -ver_layers $pin_layers_north \
    -corner_avoidance 4 -min_distance $pin_spacing
}
