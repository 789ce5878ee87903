proc layout_dir {} {
  return $::env(LAYOUT_DIR)
}

proc read_physical {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

# Cell libraries of every threshold flavour, macros' typical views in each corner.
proc liberty_files {corner} {
  set tag $::corner_tag($corner)
  set files {}
  foreach vt $::vt_tags {
    foreach group {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz
                   SIMPLE_%s_211120.lib.gz SEQ_%s_220123.lib} {
      lappend files $::platform_dir/lib/NLDM/asap7sc7p5t_[format $group ${vt}VT_${tag}_nldm]
    }
  }
  return [concat $files $::macro_libs]
}

proc read_timing {} {
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach lib [liberty_files $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# A constraint that matches nothing stops the flow.
proc read_constraints {{sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(LAYOUT_SDC)
  }
  tee -variable messages [list read_sdc $sdc]
  if {[regexp {\[WARNING STA-[0-9]+\][^\n]* not found} $messages unmatched]} {
    error "constraints: $unmatched"
  }
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

proc load_stage {stage} {
  set_thread_count $::thread_count
  read_timing
  read_db [layout_dir]/$stage.odb
}

proc save_stage {stage {with_def 0}} {
  write_db [layout_dir]/$stage.odb
  if {$with_def} {
    write_def [layout_dir]/$stage.def
  }
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  set by_name {}
  foreach inst $found {
    dict set by_name [$inst getName] $inst
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $by_name]] {
    lappend sorted [dict get $by_name $name]
  }
  return $sorted
}

# The gap between the stacked macros of each store pair, in microns.
proc store_gaps {} {
  set core [[ord::get_db_block] getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set gaps {}
  foreach pattern [list $::data_store_pattern $::weight_store_pattern] {
    set boxes {}
    foreach inst [macros_of $::store_master] {
      if {[string match $pattern [$inst getName]]} {
        lappend boxes [$inst getBBox]
      }
    }
    set west [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set east [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set low [tcl::mathfunc::max {*}[lmap box $boxes {expr {[$box yMax] < $middle ? [$box yMax] : [continue]}}]]
    set high [tcl::mathfunc::min {*}[lmap box $boxes {expr {[$box yMin] > $middle ? [$box yMin] : [continue]}}]]
    lappend gaps [lmap value [list $west $low $east $high] {um $value}]
  }
  return $gaps
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $name]
    if {$found ne "NULL"} {
      return $found
    }
  }
  error "no site $name"
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Taps and fill do not count, macros do.
proc utilization {} {
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macros [expr {$macros + [master_area $master]}]
    } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
      set cells [expr {$cells + [master_area $master]}]
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  return [dict create cells $cells macros $macros core $core_area \
            utilization [expr {($cells + $macros) / $core_area}]]
}

proc write_report {name text} {
  set out [open [layout_dir]/$name w]
  puts $out $text
  close $out
  puts $text
}
