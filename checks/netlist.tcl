foreach name {CHECK_LEFS CHECK_LAYOUT CHECK_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "netlist: $name is not set"
    exit 2
  }
}

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_LAYOUT)

# Fill, decap and taps have no logic and no model.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    lappend physical [$master getName]
  }
}
set physical [lsort -unique $physical]
write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
puts "netlist: [llength [[ord::get_db_block] getInsts]] instances, left out [join $physical {, }]"
