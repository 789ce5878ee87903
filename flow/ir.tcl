source flow/lib/common.tcl
source flow/rsu/setup.tcl

# Static drop at the typical corner, as sign-off takes it.
set corners typical
set corner_tag(typical) TT
load_stage placed
read_constraints
source [layout_dir]/power_sources.tcl
set_layer_rc -layer M8 -resistance $layer_resistance_m8
set_layer_rc -layer M9 -resistance $layer_resistance_m9
estimate_parasitics -placement

# SRAM POWER
foreach master $macro_masters {
  foreach inst [macros_of $master] {
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_power_w
  }
}
report_power > [layout_dir]/ir_power.rpt

# DROP PER RAIL
set lines {}
foreach net {VDD VSS} volts [list $ir_volts 0.0] {
  set vsrc [layout_dir]/vsrc_$net.loc
  set out [open $vsrc w]
  foreach point $power_sources($net) {
    puts $out "[lindex $point 0], [lindex $point 1], $bump_point_size, $volts"
  }
  close $out
  set voltages [layout_dir]/ir_$net.csv
  analyze_power_grid -net $net -corner typical -vsrc $vsrc -voltage_file $voltages
  set worst $volts
  set in [open $voltages]
  gets $in
  while {[gets $in line] >= 0} {
    set voltage [lindex [split $line ,] end]
    if {$net eq "VDD"} {
      set worst [expr {min($worst, $voltage)}]
    } else {
      set worst [expr {max($worst, $voltage)}]
    }
  }
  close $in
  set drop [expr {abs($volts - $worst)}]
  set percent [expr {100.0 * $drop / $ir_volts}]
  lappend lines [format "%s: worst drop %.2f mV, %.2f%% of %.2f V (limit %.1f%%) %s" $net \
                   [expr {1000.0 * $drop}] $percent $ir_volts $ir_limit_pct \
                   [expr {$percent <= $ir_limit_pct ? "met" : "MISSED"}]]
}
write_report ir.rpt [join $lines \n]
