source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/rsu/setup.tcl
load_stage global_place
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]

# SPARE CELLS
# A layout that plans spare cells places them on the global placement, ahead of the
# stitch, so that the spare flops join the chains of their clocks.
if {[info exists spare_clusters]} {
  source flow/lib/spares.tcl
  set spare_report [place_spares]
  write_report spares.txt [join $spare_report \n]
}

# SCAN FLOPS BY CLOCK
set flops_of [dict create]
foreach clock [lsort -unique $scan_chain_clocks] {
  dict set flops_of $clock {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [remember_clock_root [$inst findITerm CLK]] clock inverted
  if {![dict exists $flops_of $clock] || $inverted} {
    error "scan flop [$inst getName] is clocked by '$clock' (inverted $inverted)"
  }
  dict lappend flops_of $clock $inst
}

# SYNCHRONIZER FIRST STAGES
# A chain must not end on one, since its scan output would carry an unresolved crossing to a port.
set first_stages [dict create]
foreach inst [$block getInsts] {
  foreach pattern $sync_first_stage_patterns {
    if {[string match $pattern [$inst getName]]} {
      dict set first_stages [$inst getName] 1
    }
  }
}
if {[dict size $first_stages] == 0} {
  error "no synchronizer first stage matches $sync_first_stage_patterns"
}

# CHAINS BY LOCATION
# The clk flops are cut into equal runs of one serpentine order, so each chain
# covers a band of the core; reg_clk flops make the last chain.
set band [dbu 10.0]
set chains {}
foreach clock [lsort -unique $scan_chain_clocks] {
  set ordered [serpentine [dict get $flops_of $clock] $band]
  set count [llength [lsearch -all $scan_chain_clocks $clock]]
  set total [llength $ordered]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    dict set chains $clock $index [lrange $ordered $first $last]
  }
}

proc end_off_first_stage {chain} {
  for {set back [expr {[llength $chain] - 1}]} {$back >= 0} {incr back -1} {
    if {![dict exists $::first_stages [[lindex $chain $back] getName]]} {
      break
    }
  }
  if {$back < 0} {
    error "chain holds only synchronizer first stages"
  }
  set end [lindex $chain $back]
  return [concat [lreplace $chain $back $back] [list $end]]
}

# PORT NETS
# In the netlist the scan outputs are tied low; each gets a net of its own.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc own_output_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  set net [odb::dbNet_create $block scan_out_net_[string map {[ _ ] {}} $name]]
  $bterm connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
        odb::dbInst_destroy $tie
      }
    }
    odb::dbNet_destroy $old
  }
  return $net
}

# STITCH
set scan_enable [port_net scan_en]
unset_dont_touch [get_nets [$scan_enable getName]]
set and_master [$db findMaster $scan_out_cell]
set report {}
set chain_index 0
foreach clock $scan_chain_clocks {
  set position [expr {[llength [lsearch -all [lrange $scan_chain_clocks 0 $chain_index] $clock]] - 1}]
  set chain [end_off_first_stage [dict get $chains $clock $position]]
  set previous [port_net scan_in\[$chain_index\]]
  # Each flop shifts on from QN, so flop k holds scan_in inverted k times.
  set parity 0
  set lines {}
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    lappend lines "$parity [$flop getName]"
    set previous [[$flop findITerm QN] getNet]
    set parity [expr {1 - $parity}]
  }
  set gate [odb::dbInst_create $block $and_master scan_out_gate_$chain_index]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect [own_output_net scan_out\[$chain_index\]]
  set pin [lindex [[lindex [[$block findBTerm scan_out\[$chain_index\]] getBPins] 0] getBoxes] 0]
  $gate setLocation [$pin xMin] [expr {[[$block getCoreArea] yMax] - [dbu 1.0]}]
  $gate setPlacementStatus PLACED
  lappend report "chain $chain_index clock $clock length [llength $chain] inversions [llength $chain]"
  lappend report {*}$lines
  incr chain_index
}
connect_supplies

# SCAN ENABLE TREE
set loads {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set level 0
while {[llength $loads] > $scan_enable_fanout} {
  set loads [buffer_level $loads $scan_enable_fanout $scan_enable_buffer scan_enable $level]
  incr level
}
foreach inst [$block getInsts] {
  if {[string match scan_enable_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
  }
}
set_dont_touch [get_nets [$scan_enable getName]]
connect_supplies

set out [open [layout_dir]/scan_chains.txt w]
puts $out [join $report \n]
close $out
foreach line $report {
  if {[string match chain* $line]} {
    puts $line
  }
}
puts "scan enable tree: $level levels"

save_stage scan_stitch
write_verilog [layout_dir]/scan_stitch.v
