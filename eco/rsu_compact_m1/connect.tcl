source flow/lib/common.tcl
source flow/rsu/setup.tcl
set base_dir $::env(ECO_BASE_DIR)
set out_dir $::env(ECO_DIR)
read_db $base_dir/final.odb

set block [ord::get_db_block]
set changed [dict create]

# CONNECTION HELPERS
# Every net that gains or loses a pin is recorded, and its wires are removed, so that only
# those nets are routed again.
proc inst_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name in the base"
  }
  return $inst
}

proc pin_of {name pin} {
  set iterm [[inst_of $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: $name has no pin $pin"
  }
  return $iterm
}

proc net_on {name pin} {
  set net [[pin_of $name $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: $name/$pin is unconnected"
  }
  return $net
}

# The gates that the ECO rewires carry synthesis names, so each is found from the flop that it feeds.
proc driver_of {net expected} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![string match ${expected}* [[$inst getMaster] getName]]} {
        error "ECO: [$net getName] is driven by [$inst getName] ([[$inst getMaster] getName]), not $expected"
      }
      return [$inst getName]
    }
  }
  error "ECO: [$net getName] has no driver"
}

proc mark {net} {
  dict set ::changed [$net getName] 1
}

proc attach {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    mark $old
    $old setDoNotTouch 0
    $iterm disconnect
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  mark $net
  puts "ECO: [[$iterm getInst] getName]/[[$iterm getMTerm] getName]: [expr {$old eq "NULL" ? "open" : [$old getName]}] -> [$net getName]"
}

# A spare of a cluster is free while every input is on the cluster's tie net and its output is open.
proc take_spare {cluster master_prefix} {
  set low [[ord::get_db_block] findNet spare_${cluster}_low]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_${cluster}_* [$inst getName]] ||
        ![string match ${master_prefix}_* [[$inst getMaster] getName]]} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne $low} {
        set free 0
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set free 0
      }
    }
    if {$free} {
      $inst setDoNotTouch 0
      return $inst
    }
  }
  error "ECO: no free $master_prefix spare in cluster $cluster"
}

# The free spare of a kind that stands nearest to a given cell, in any cluster.
proc take_nearest_spare {master_prefix near} {
  set block [ord::get_db_block]
  lassign [[inst_of $near] getLocation] near_x near_y
  set best ""
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(.+)_[0-9]+$} [$inst getName] -> cluster] ||
        ![string match ${master_prefix}_* [[$inst getMaster] getName]]} {
      continue
    }
    set low [$block findNet spare_${cluster}_low]
    set free 1
    foreach iterm [$inst getITerms] {
      if {([$iterm isInputSignal] && [$iterm getNet] ne $low) ||
          ([$iterm isOutputSignal] && [$iterm getNet] ne "NULL")} {
        set free 0
      }
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $near_x) + abs($y - $near_y)}]
    if {$free && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance $inst]
    }
  }
  if {$best eq ""} {
    error "ECO: no free $master_prefix spare"
  }
  set inst [lindex $best 1]
  $inst setDoNotTouch 0
  return $inst
}

proc output_net {inst name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  mark $net
  return $net
}

# E1: FRAMING ERROR AT THE PORT
# The released packer sets framing_error when a beat is written to the transpose memory, so a
# beat that waits in the ingress skid is judged late. The fix judges col_last one cycle after
# the transfer, when port_accept_seen is high and port_count holds the beat's index:
#   set = port_accept_seen & (arrived_last != (port_count == 511))
# where the arrived beat is in the skid register if that is valid, else in the output register.
# Every flop has only QN, so the spares work on inverted levels.
set skid_valid {u_packer.u_ingress.skid_valid$_DFF_P_}
set skid_last {u_packer.u_ingress.skid_data\[256\]$_DFFE_PP_}
set out_last {u_packer.u_ingress.out_data\[256\]$_DFFE_PP_}
set accept_seen {u_packer.port_accept_seen$_SDFF_PP0_}
set port_tag {u_packer.port_tag$_DFFE_PP_}
set error_flop {u_packer.framing_error$_DFFE_PP_}
# Port tag update, AO21 into A1 of the tag's AO32: A1 is port_count[8], A2 is port_accept_seen &
# port_count[7:0] == 255.
set tag_gate [driver_of [net_on [driver_of [net_on $port_tag D] AO32x] A1] AO21x]
# framing_error's next state, AO32: A1 A2 A3 hold the error, B1 B2 set it (B2, the write-side check).
set error_gate [driver_of [net_on $error_flop D] AO32x]
puts "ECO: port tag gate $tag_gate, framing_error gate $error_gate"

# The skid's registers stand at the north end of the ingress strip, beside the register port's
# spares, and the port count beside the sequencer's, so each gate is taken where its inputs are
# and a spare buffer drives the one long wire between the two.
set skid_valid_high [take_spare register INVx1]
attach [$skid_valid_high findITerm A] [net_on $skid_valid QN]
set net_skid_valid [output_net $skid_valid_high eco_skid_valid]

# skid_data[256] can stand far down the strip from the skid's other registers (60 um in the
# base of release 1.4, where its QN into the AO22 passed 110 ps), so the nearest spare buffer
# takes its QN to the register port's cluster.
set skid_last_drive [take_nearest_spare BUFx2 $skid_last]
attach [$skid_last_drive findITerm A] [net_on $skid_last QN]
set net_skid_last [output_net $skid_last_drive eco_skid_last_n]

set arrived_low [take_spare register AO22x1]
attach [$arrived_low findITerm A1] $net_skid_valid
attach [$arrived_low findITerm A2] $net_skid_last
attach [$arrived_low findITerm B1] [net_on $skid_valid QN]
attach [$arrived_low findITerm B2] [net_on $out_last QN]
set net_arrived_local [output_net $arrived_low eco_arrived_last_n_local]

set arrived_drive [take_spare register BUFx2]
attach [$arrived_drive findITerm A] $net_arrived_local
set net_arrived_low [output_net $arrived_drive eco_arrived_last_n]

# port_count == 511 with port_accept_seen high is taken as NOR(below, next8): below is the OR3
# ahead of the inverter into the tag gate's A2, low exactly when port_accept_seen is high and
# port_count[7:0] is 255, and next8 is port_count[8]'s next state at its flop's D, which is then
# the inverse of port_count[8] (or low in reset, where the error gate's B1 blocks the set). Both
# nets are lightly loaded, so their wires to the sequencer's cluster keep within the slew limit,
# where the inverter of port_count[8], with six loads of its own, would not.
set net_below [net_on [driver_of [net_on $tag_gate A2] INVx] A]
driver_of $net_below OR3x
set net_next8 [net_on {u_packer.port_count\[8\]$_DFFE_PP_} D]
set at_last [take_spare sequencer NOR2x1]
attach [$at_last findITerm A] $net_below
attach [$at_last findITerm B] $net_next8
set net_at_last [output_net $at_last eco_port_at_last]

set differs [take_spare sequencer XOR2x1]
attach [$differs findITerm A] $net_at_last
attach [$differs findITerm B] $net_arrived_low
set net_agrees [output_net $differs eco_last_agrees]

set misframed [take_spare sequencer NOR2x1]
attach [$misframed findITerm A] [net_on $accept_seen QN]
attach [$misframed findITerm B] $net_agrees
set net_misframed [output_net $misframed eco_port_misframed]

# The write-side set is replaced, and the gates that formed it are left with an open output.
attach [pin_of $error_gate B2] $net_misframed

# E2: REVISION 0x02
# ID reads {ID_TAG, REVISION, MULTIPLIERS}, so the revision is read-data bits 15:8. Bit 8 loses
# the ID term of its AO332 (A1 respond, A2 and A3 address == ID), whose A2 goes to a tie low.
# Bit 9 gains respond & (address == ID) through a spare AO21 ahead of its flop. Both gates stand
# beside the sequencer's spares.
set bit8_flop {u_reg_port.reg_rdata\[8\]$_DFFE_PP_}
set bit9_flop {u_reg_port.reg_rdata\[9\]$_DFFE_PP_}
set bit8_gate [driver_of [net_on $bit8_flop D] AO332x]
puts "ECO: read-data bit 8 gate $bit8_gate"

set net_respond [net_on $bit8_gate A1]
set net_id_selected [net_on $bit8_gate A3]
attach [pin_of $bit8_gate A2] [[ord::get_db_block] findNet spare_sequencer_low]

set bit9_next [take_spare sequencer AO21x1]
attach [$bit9_next findITerm A1] $net_respond
attach [$bit9_next findITerm A2] $net_id_selected
attach [$bit9_next findITerm B] [net_on $bit9_flop D]
set net_bit9 [output_net $bit9_next eco_rdata9_next]
attach [pin_of $bit9_flop D] $net_bit9

# CHANGED NETS
# Their wires go, and the router draws them again with every other wire held.
set names [lsort [dict keys $changed]]
foreach name $names {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set out [open $out_dir/changed_nets.txt w]
puts $out [join $names \n]
close $out
puts "ECO: [llength $names] nets changed"

write_def $out_dir/connected.def
write_db $out_dir/connected.odb
