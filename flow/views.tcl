source flow/lib/common.tcl
source flow/rsu/setup.tcl
set views $::env(VIEWS_DIR)
set part $::env(VIEW_PART)

# A view of the constraints must not reach any file outside itself.
proc standalone_faults {text} {
  set faults {}
  foreach {pattern fault} {
    {(?n)(^|[;\[\{])\s*(source|read_sdc|include)\M} "reads another file"
    {/opt/signoff} "names the sign-off helper"
    {mean_arrival|mean_clock_arrival|clock_tree_built|info script} "depends on the session"
  } {
    if {[regexp $pattern $text]} {
      lappend faults $fault
    }
  }
  return $faults
}

# A view or committed file that names a missing object fails the check.
proc read_sdc_matched {sdc} {
  tee -variable messages [list read_sdc $sdc]
  if {[regexp {\[WARNING STA-[0-9]+\][^\n]* not found} $messages unmatched]} {
    error "$sdc: $unmatched"
  }
}

proc read_text {path} {
  set in [open $path]
  set text [read $in]
  close $in
  return $text
}

# ABSTRACT AND NETLIST
if {$part eq "abstract"} {
  set_thread_count $thread_count
  read_db [layout_dir]/final.odb
  write_abstract_lef $views/$design.lef
  write_verilog $views/$design.v
  exit
}

# TIMING MODEL OF ONE CORNER
# The model's constraints are copies of the mode's files without set_driving_cell,
# whose cell would else be counted into every arc of the model. A stepping's files
# in a folder below constraints/ keep their place, since they source the base files.
# The copies stand in a folder of the corner's own, as the corners run side by side,
# and are removed once the model is written.
if {$part eq "timing"} {
  set_thread_count $thread_count
  set tag $::env(VIEW_CORNER)
  set corner_tag(view) $tag
  define_corners view
  foreach lib [liberty_files view] {
    read_liberty -corner view $lib
  }
  read_db [layout_dir]/final.odb

  set model_sdc $views/model_sdc_$tag
  foreach path [glob constraints/*.sdc constraints/*/*.sdc] {
    set copy $model_sdc/[string range $path [string length constraints/] end]
    file mkdir [file dirname $copy]
    set out [open $copy w]
    foreach line [split [read_text $path] \n] {
      if {![string match set_driving_cell* [string trim $line]]} {
        puts $out $line
      }
    }
    close $out
  }
  set ::clock_tree_built 1
  read_constraints $model_sdc/[string range $::env(LAYOUT_SDC) [string length constraints/] end]

  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views/${design}_$tag.spef
  read_spef $views/${design}_$tag.spef
  write_timing_model -library_name ${design}_$tag -cell_name $design $views/${design}_$tag.lib
  file delete -force $model_sdc
  exit
}

# CONSTRAINTS OF ONE MODE AT ONE CORNER
# The mode's committed file is read after the tree with one corner loaded, as sign-off reads
# it, so that each port delay counts from the register clock pin that sign-off picks at that
# corner. The writer keeps that pin as -reference_pin. The session is the sign-off timer's, on
# the final DEF, and loads the corner as the check below does. That timer passes no clock
# through a clock gate whose test enable is held at 1, so it never picks a pin behind such a
# gate, which would leave every port that names it untimed in shift mode.
if {$part eq "constraints"} {
  set_thread_count 1
  set mode $::env(VIEW_MODE)
  set tag $::env(VIEW_CORNER)
  set corner_tag(view) $tag
  foreach lib [liberty_files view] {
    read_liberty $lib
  }
  read_physical
  read_def [layout_dir]/final.def
  read_spef $views/${design}_$tag.spef
  set ::clock_tree_built 1
  read_constraints $::env(VIEW_SDC)
  set written $views/${mode}_$tag.written.sdc
  write_sdc -no_timestamp -digits 6 $written

  # The writer names the library of the driving cell, which is dropped, so that a session
  # that loads the corner's libraries under other names still finds the cell.
  set lines [list \
    "# $design $mode mode at $tag after the clock tree, written from $::env(VIEW_SDC). Times in ps, loads in fF." \
    "# For timing at $tag only. Port delays count from the register clock pin named by -reference_pin, the one nearest the mean clock arrival at $tag." \
    "set_units -time ps -capacitance fF"]
  foreach line [split [read_text $written] \n] {
    if {[string match set_driving_cell* $line]} {
      regsub { -library \S+} $line {} line
    }
    lappend lines $line
  }
  set text [join $lines \n]
  set faults [standalone_faults $text]
  if {[llength $faults]} {
    error "$mode $tag view: [join $faults {, }]"
  }
  set out [open $views/${mode}_$tag.sdc w]
  puts -nonewline $out $text
  close $out
  file delete $written
  exit
}

# STANDALONE CHECK OF ONE MODE AND CORNER
# A fresh session reads the final DEF, the corner's libraries and the view's parasitics,
# then either the committed file of the mode or the mode's view of that corner. It writes the worst slack of the
# block and, for each group of paths that a port delay or an exception decides, the worst
# slack at every endpoint of the group. The view is read with source disabled and without
# the tree flag, so that it can reach nothing outside itself.
if {$part eq "check"} {
  set_thread_count 1
  set sdc $::env(VIEW_CHECK_SDC)
  set standalone [expr {$::env(VIEW_CHECK_KIND) eq "view"}]
  if {$standalone} {
    set faults [standalone_faults [read_text $sdc]]
    if {[llength $faults]} {
      error "$sdc: [join $faults {, }]"
    }
  }

  set tag $::env(VIEW_CORNER)
  set corner_tag(view) $tag
  foreach lib [liberty_files view] {
    read_liberty $lib
  }
  read_physical
  read_def [layout_dir]/final.def
  set spef $views/${design}_$tag.spef

  if {$standalone} {
    rename source tcl_source
    proc source {args} {
      error "the view sources [lindex $args end]"
    }
    read_sdc_matched $sdc
    rename source {}
    rename tcl_source source
    if {[info procs at_mean_arrival] ne "" || [namespace exists ::clock_arrival]} {
      error "$sdc: the sign-off helper is loaded"
    }
    read_spef $spef
  } else {
    # The committed file places its port delays by the parasitics, and a port load set
    # after them is timed wrongly until they are read again.
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc_matched $sdc
    read_spef $spef
  }

  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  set core [get_clocks clk]
  set register [get_clocks reg_clk]
  set groups [list \
    setup 1 {-path_delay max} \
    hold 1 {-path_delay min} \
    input_setup 0 [list -path_delay max -from $inputs] \
    input_hold 0 [list -path_delay min -from $inputs] \
    output_setup 0 [list -path_delay max -to $outputs] \
    output_hold 0 [list -path_delay min -to $outputs] \
    core_to_register_setup 0 [list -path_delay max -from $core -to $register] \
    core_to_register_hold 0 [list -path_delay min -from $core -to $register] \
    register_to_core_setup 0 [list -path_delay max -from $register -to $core] \
    register_to_core_hold 0 [list -path_delay min -from $register -to $core] \
    reset_setup 0 [list -path_delay max -from [get_ports {rst_core_n rst_reg_n}]] \
    scan_in_setup 0 [list -path_delay max -from [get_ports {scan_in[*]}]]]
  set results {}
  foreach {group worst_only options} $groups {
    set count [expr {$worst_only ? 1 : 1000000}]
    set slacks {}
    foreach path [find_timing_paths {*}$options -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
      set endpoint [expr {$worst_only ? "block" : [get_full_name [get_property $path endpoint]]}]
      set slack [get_property $path slack]
      if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
        dict set slacks $endpoint $slack
      }
      if {$worst_only} {
        break
      }
    }
    dict set results $group $slacks
  }

  # REFERENCE PINS
  # A port path starts or ends at its reference pin's late arrival in setup and its early
  # arrival in hold, so each clock's pin and its arrivals are recorded for the comparison.
  # The arrivals are read after the paths, because reading one before the design is timed
  # crashes the timer.
  if {$standalone} {
    set text [read_text $sdc]
  } else {
    write_sdc -no_timestamp $::env(VIEW_CHECK_RESULT).sdc
    set text [read_text $::env(VIEW_CHECK_RESULT).sdc]
    file delete $::env(VIEW_CHECK_RESULT).sdc
  }
  set references {}
  set pattern {-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]}
  foreach {match clock name} [regexp -all -inline -- $pattern $text] {
    if {[dict exists $references $clock]} {
      if {[lindex [dict get $references $clock] 0] ne $name} {
        error "$sdc: $clock has two reference pins, [lindex [dict get $references $clock] 0] and $name"
      }
      continue
    }
    set pin [get_pins $name]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "$sdc: the reference pin $name of $clock has no clock arrival"
    }
    dict set references $clock [list $name $early $late]
  }

  set out [open $::env(VIEW_CHECK_RESULT) w]
  puts $out [list references $references]
  dict for {group slacks} $results {
    puts $out [list $group $slacks]
  }
  close $out
  exit
}

# COMPARISON
# Each view was written at the corner where it is timed, so it must count from the committed
# file's reference pins there, and every path must time alike within the tolerance.
proc worst {slacks} {
  if {![dict size $slacks]} {
    return none
  }
  return [format %.3f [tcl::mathfunc::min {*}[dict values $slacks]]]
}

if {$part eq "compare"} {
  set tolerance $::env(VIEW_TOLERANCE_PS)
  set failures {}
  set largest 0.0
  set rows [list [format "%-6s %-6s %-24s %9s %10s %10s %10s" mode corner paths endpoints committed view difference]]
  set pins [list [format "%-6s %-6s %-8s %-56s %-56s %7s %7s" mode corner clock "view reference pin" "committed reference pin" early late]]
  foreach mode $::env(VIEW_MODES) {
    foreach tag $::env(VIEW_CORNERS) {
      set results {}
      foreach kind {committed view} {
        set path $views/sdc_check/${mode}_$tag.$kind
        if {![file exists $path]} {
          error "no result $path"
        }
        dict set results $kind [read_text $path]
      }
      set committed [dict get $results committed]
      set view [dict get $results view]
      if {[dict size $committed] < 2 || [dict keys $committed] ne [dict keys $view]} {
        error "$mode $tag: the results list different groups"
      }

      set expected_pins [dict get $committed references]
      set found_pins [dict get $view references]
      if {![dict size $expected_pins] || [lsort [dict keys $expected_pins]] ne [lsort [dict keys $found_pins]]} {
        error "$mode $tag: the reference pins name different clocks"
      }
      dict for {clock expected} $expected_pins {
        lassign $expected expected_name expected_early expected_late
        lassign [dict get $found_pins $clock] found_name found_early found_late
        if {$found_name ne $expected_name} {
          lappend failures "$mode $tag $clock: the view counts from $found_name, the committed file from $expected_name"
        }
        lappend pins [format "%-6s %-6s %-8s %-56s %-56s %7.3f %7.3f" $mode $tag $clock $found_name $expected_name \
          [expr {$found_early - $expected_early}] [expr {$found_late - $expected_late}]]
      }

      dict for {group expected} $committed {
        if {$group eq "references"} {
          continue
        }
        set found [dict get $view $group]
        set difference 0.0
        foreach endpoint [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
          if {![dict exists $expected $endpoint] || ![dict exists $found $endpoint]} {
            lappend failures "$mode $tag $group $endpoint: timed in only one of them"
            continue
          }
          set gap [expr {abs([dict get $found $endpoint] - [dict get $expected $endpoint])}]
          set difference [expr {max($difference, $gap)}]
          if {$gap > $tolerance} {
            lappend failures "$mode $tag $group $endpoint: [dict get $expected $endpoint] against [dict get $found $endpoint]"
          }
        }
        set largest [expr {max($largest, $difference)}]
        lappend rows [format "%-6s %-6s %-24s %9d %10s %10s %10.3f" $mode $tag $group [dict size $expected] \
          [worst $expected] [worst $found] $difference]
      }
    }
  }
  set groups [expr {[llength $rows] - 1}]
  lappend rows "" "Arrival of the view's reference pin less the committed file's, in ps" {*}$pins
  if {[llength $failures]} {
    lappend rows "" {*}[lrange $failures 0 19]
    set verdict "FAIL, [llength $failures] reference pins or endpoints differ from the committed files or are timed in one only"
  } else {
    set verdict "PASS, every endpoint of $groups groups as the committed files within $tolerance ps, from the same reference pins"
  }
  lappend rows "sdc views: $verdict, the largest difference [format %.3f $largest] ps"
  set out [open $::env(VIEW_CHECK_REPORT) w]
  puts $out [join $rows \n]
  close $out
  puts [lindex $rows end]
  exit [expr {[llength $failures] > 0}]
}

error "no view part $part"
