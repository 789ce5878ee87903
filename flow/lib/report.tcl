# Slack and TNS in ps at one corner.
proc worst_slack {kind corner} {
  return [format %.1f [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $kind]}]]
}

proc total_slack {kind corner} {
  return [format %.1f [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $kind]}]]
}

# Cells, area, Vt share, hold buffers, slack at both corners and the clock trees.
proc stage_report {stage} {
  set cells 0
  set slvt 0
  set hold 0
  set hold_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[regexp "^${::hold_buffer_prefix}\[0-9\]+\$" [$inst getName]]} {
      incr hold
      set hold_area [expr {$hold_area + [master_area $master]}]
    }
  }
  set measured [utilization]
  set text [format "standard cells %d (SLVT %.1f%%), area %.1f um2, utilization %.2f%%\n" \
    $cells [expr {100.0 * $slvt / $cells}] [dict get $measured cells] \
    [expr {100.0 * [dict get $measured utilization]}]]
  append text [format "hold buffers %d, %.1f um2 (%.2f%% of cell area)\n" $hold $hold_area \
    [expr {100.0 * $hold_area / [dict get $measured cells]}]]
  append text "setup at $::report_corner: worst slack [worst_slack max $::report_corner] ps,\
    TNS [total_slack max $::report_corner] ps\n"
  foreach corner $::corners {
    append text "hold at $corner: worst slack [worst_slack min $corner] ps, TNS [total_slack min $corner] ps\n"
  }
  if {[info exists ::clock_ports]} {
    foreach corner $::corners {
      tee -variable skew -quiet [list report_clock_skew -corner $corner -digits 1]
      tee -variable latency -quiet [list report_clock_latency -corner $corner -digits 1]
      append text "clock tree at $corner\n$skew$latency"
    }
    lassign [worst_clock_slew $::clock_ports] slew pin
    append text [format "worst clock slew %.1f ps at %s\n" $slew $pin]
  }
  write_report $stage.rpt $text
  set timing [layout_dir]/${stage}_timing.rpt
  report_checks -corner $::report_corner -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $timing
  foreach corner $::corners {
    report_checks -corner $corner -path_delay min -group_path_count 5 -digits 1 >> $timing
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
  report_cell_usage >> [layout_dir]/$stage.rpt
}
