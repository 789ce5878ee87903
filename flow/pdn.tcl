source flow/lib/common.tcl
source flow/rsu/setup.tcl
load_stage floorplan

# SUPPLY NETS
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

proc straps {grid layer setting} {
  lassign $setting width pitch offset
  add_pdn_stripe -grid $grid -layer $layer -width $width -pitch $pitch -offset $offset
}

# CORE GRID
# M9 carries the pins: the bumps above feed the block there.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
straps core M5 $strap_m5
straps core M6 $strap_m6
straps core M7 $strap_m7
straps core M8 $strap_m8
straps core M9 $strap_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# SRAM GRID
# Straps cross the M4 supply pins of each macro at half the core pitch, up to
# M7, under the core's M8 and M9 mesh, which runs on unbroken over the macros.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
  -halo $macro_grid_halo
straps sram M5 $macro_strap_m5
straps sram M6 $macro_strap_m6
straps sram M7 $macro_strap_m7
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid sram -layers {M7 M8}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage pdn 1
