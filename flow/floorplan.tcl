source flow/lib/common.tcl
source flow/rsu/setup.tcl
source [layout_dir]/size.tcl

set_thread_count $thread_count
read_physical
read_timing
read_verilog $::env(LAYOUT_NETLIST)
link_design $design
read_constraints

# OUTLINE
lassign $core_margin margin_x margin_y
initialize_floorplan -site $site -rows $core_rows -sites $core_sites \
  -core_space [list $margin_y $margin_y $margin_x $margin_x]
source $platform_dir/openRoad/make_tracks.tcl
align_tracks

# MACROS, HALOS AND PINS
source flow/rsu/floorplan.tcl

# ROWS AND TAPS
# Every row piece starts and ends on a tap, so the short rows beside macros keep theirs.
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x [lindex $row_halo 0] -halo_width_y [lindex $row_halo 1]

save_stage floorplan 1
