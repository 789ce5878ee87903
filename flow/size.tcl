source flow/lib/common.tcl
source flow/rsu/setup.tcl

read_physical
read_verilog $::env(LAYOUT_NETLIST)
link_design $design

# AREA AFTER THE SCAN SWAP
set db [ord::get_db]
set swap_growth 0.0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  foreach {plain scan} $scan_swap_cells {
    if {[regexp "^${plain}_(ASAP7_75t_.*)\$" $name -> suffix]} {
      set scan_master [$db findMaster ${scan}_$suffix]
      set swap_growth [expr {$swap_growth + [master_area $scan_master] - [master_area [$inst getMaster]]}]
      incr swapped
    }
  }
}
set netlist [utilization]
set cell_area [expr {[dict get $netlist cells] + $swap_growth}]
set macro_area [dict get $netlist macros]
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]

# CORE FROM THE OUTLINE
# Margins in the ratio of the sides keep the die as long as the core.
lassign $core_margin margin_x margin_y
set site_master [find_site $site]
set row_height [um [$site_master getHeight]]
set site_width [um [$site_master getWidth]]
set exact_height [expr {sqrt($core_area / $aspect)}]

# Whole rows and sites nearest the target, aspect within 0.1%
set best {}
for {set rows [expr {int($exact_height / $row_height) - 2}]} {$rows <= int($exact_height / $row_height) + 2} {incr rows} {
  set height [expr {$rows * $row_height}]
  set first_sites [expr {round($aspect * $height / $site_width)}]
  for {set sites [expr {$first_sites - 3}]} {$sites <= $first_sites + 3} {incr sites} {
    set width [expr {$sites * $site_width}]
    if {abs($width / $height / $aspect - 1.0) > 0.001} {
      continue
    }
    set error [expr {abs(($cell_area + $macro_area) / ($width * $height) - $target_utilization)}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $rows $sites $width $height]
    }
  }
}
lassign $best error core_rows core_sites core_width core_height

# A grade that takes an existing outline gives its rows and sites.
if {[info exists core_outline]} {
  lassign $core_outline core_rows core_sites
  set core_width [expr {$core_sites * $site_width}]
  set core_height [expr {$core_rows * $row_height}]
}
set die_width [expr {$core_width + 2.0 * $margin_x}]
set die_height [expr {$core_height + 2.0 * $margin_y}]

set out [open [layout_dir]/size.tcl w]
puts $out "set core_rows $core_rows"
puts $out "set core_sites $core_sites"
close $out

write_report size.rpt [format "netlist cell area %.1f um2, %d flops to swap, growth %.1f um2
cells after swap %.1f um2, macros %.1f um2
core %.3f x %.3f um (%d rows, %d sites), aspect %.4f
die %.3f x %.3f um, aspect %.4f
utilization after swap %.2f%%" \
  [dict get $netlist cells] $swapped $swap_growth $cell_area $macro_area \
  $core_width $core_height $core_rows $core_sites [expr {$core_width / $core_height}] \
  $die_width $die_height [expr {$die_width / $die_height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
