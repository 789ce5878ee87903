source flow/lib/common.tcl
source flow/rsu/setup.tcl
load_stage pdn

# FLOPS TO SCAN FLOPS
# The library's scan flops have other pins than the plain ones, so each flop is
# made anew under its own name, with its data, clock and output nets and its group.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet [get_full_name [get_nets -of_objects [get_ports scan_en]]]]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  foreach {plain scan} $scan_swap_cells {
    if {![regexp "^${plain}_(ASAP7_75t_.*)\$" $master_name -> suffix]} {
      continue
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster ${scan}_$suffix] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
      $group addInst $flop
    }
    incr swapped
  }
}
connect_supplies

# Placement's repair would buffer scan_en before the chains are known; the
# stitch builds its tree.
set_dont_touch [get_nets [$scan_enable getName]]

# Registers of other kinds stay out of the chains: they are listed.
set unswapped [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    dict incr unswapped $master_name
  }
}

# UTILIZATION AT THE SWAP
set measured [utilization]
write_report scan_swap.rpt [format "scan flops %d, registers without scan: %s
cells %.1f um2, macros %.1f um2, core %.1f um2
utilization %.2f%%" $swapped [expr {[dict size $unswapped] ? $unswapped : "none"}] [dict get $measured cells] [dict get $measured macros] \
  [dict get $measured core] [expr {100.0 * [dict get $measured utilization]}]]

write_report floorplan_utilization.txt \
  [format "utilization_pct %.2f" [expr {100.0 * [dict get $measured utilization]}]]

save_stage scan_swap 1
