lassign $argv out sdc
set sources [lrange $argv 2 end]
file mkdir $out

set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]

# LIBRARIES
# Slow corner only. RVT comes first, so its library sets the units (ps, fF).
# SLVT is read so that its cells are known by name, and barred below.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    lappend libraries {*}[lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
  }
}
read_liberty $libraries

# The macros' views are in ns and pF, so they are read last.
set macros [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x256.lib]
read_liberty $macros

set channel [open $out/libraries.txt w]
puts $channel [join [concat $libraries $macros] \n]
close $channel

# CELL CHOICE
# SLVT is held back for timing repair in layout, because synthesis cannot bound its share of cells.
# The platform bars the narrow xp cells for pin access, and scan flops and clock gates are not inferred.
# Every flop must be a DFFHQN with an SDFH twin for the scan swap, so DFFHQx4 (Q only), the
# asynchronous set/reset flop, falling-edge flops and latches are barred.
set_dont_use [list *_ASAP7_75t_SL \
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
  DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQNx1_* DHLx* DLLx*]

# The clock gate wrapper instantiates this cell; clock gating is not inferred, so nothing else uses it.
unset_dont_use ICGx1_ASAP7_75t_R

# SOURCES
read_rtl -top rsu -ignore_assertions {*}$sources

# REGISTERS
# Registers keep their names and polarity, and none is merged or dropped for being constant,
# so that sign-off pairs them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# The instantiated clock gates stay, also those whose enable is constant.
set_dont_touch [get_cells -hierarchical *u_icg*]

# SYNTHESIS
# A speed grade may ask for more effort (SYNTH_EFFORT); A0 builds at the default.
set effort {}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
  set effort [list -effort $::env(SYNTH_EFFORT)]
}
synthesize -stages $out/stages {*}$effort

# RESULTS
write_netlist $out/rsu.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 10 > $out/paths.txt
report_check_types -violators > $out/electrical.txt
report_self_check > $out/self_check.txt
