# SETTINGS
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "$::check_name: $name is not set"
    exit 2
  }
  return $::env($name)
}

set layout [setting CHECK_LAYOUT]
set spef [setting CHECK_SPEF]
set mode [setting CHECK_MODE]
set sdc [setting CHECK_SDC]
set corner [setting CHECK_CORNER]
set macro_libs [setting CHECK_MACRO_LIBS]
set work [setting CHECK_WORK]
set label "mode $mode, corner $corner"

foreach path [concat $layout $spef $sdc $macro_libs] {
  if {![file readable $path]} {
    puts "$check_name ($label): cannot read $path"
    exit 2
  }
}

# LAYOUT
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  foreach lef [setting CHECK_LEFS] {
    read_lef $lef
  }
  read_def $layout
}

# LIBERTY
# A clock gate held open by SE or ENA passes no rising edge in the timer, because the condition
# of its falling-only arc then disables the unconditional arc. The copies read here drop that
# condition, so that registers behind the gates keep their clock in shift mode.
set kit_libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir [file join $work $corner]
foreach flavour {RVT LVT SLVT} {
  foreach group {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz
                 SIMPLE_%s_211120.lib.gz} {
    read_liberty $kit_libs/asap7sc7p5t_[format $group ${flavour}_${corner}_nldm]
  }
  set sequential asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  set in [open $kit_libs/$sequential]
  set text [read $in]
  close $in
  set mended [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} \
                $text {\1} text]
  if {$mended == 0} {
    puts "$check_name ($label): no clock gate arc to mend in $sequential"
    exit 2
  }
  set copy [file join $work $corner $sequential]
  set out [open $copy w]
  puts -nonewline $out $text
  close $out
  read_liberty $copy
}
foreach lib $macro_libs {
  read_liberty $lib
}

# PARASITICS AND CONSTRAINTS
# The SPEF is read again after the SDC, whose set_load would otherwise be timed wrongly.
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef
report_checks -path_delay min_max -group_path_count 1 > /dev/null
