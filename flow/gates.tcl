source flow/lib/common.tcl
source flow/rsu/setup.tcl
load_stage scan_stitch
set block [ord::get_db_block]

# UNCONSTRAINED ENDPOINTS
# An endpoint fails when no mode times it: scan inputs are timed in shift only.
set untimed {}
set first 1
foreach {mode sdc} $modes {
  set_mode $mode
  read_constraints $sdc
  if {$first == 0} {
    define_scene ${mode}_$report_corner -mode $mode -liberty [liberty_files $report_corner]
  }
  tee -variable report {check_setup -unconstrained_endpoints -no_clock -verbose}
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^  (\S+)$} $line -> pin]} {
      lappend pins $pin
    }
  }
  if {$first} {
    set untimed $pins
    set first 0
  } else {
    set untimed [lmap pin $untimed {expr {$pin in $pins ? $pin : [continue]}}]
  }
}
if {[llength $untimed]} {
  error "timing: [llength $untimed] endpoints are timed in no mode, first [lindex $untimed 0]"
}

# MACROS
set core [$block getCoreArea]
set macros [concat {*}[lmap master $macro_masters {macros_of $master}]]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY} || ![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"
      || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] is [$inst getPlacementStatus] [$inst getOrient] outside the core or turned"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
        && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$iterm getName] is on no net"
    }
  }
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_report gates.rpt "global placement gates passed"
