# PARASITICS OF A ROUND
# Sign-off extracts each corner in a fresh session from the routed DEF, with the kit's
# rules file and via resistances. This does the same, so that the next round is judged on
# the figures sign-off will read. ASAP7 has one set of rules, which serves every corner.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram7_64x256} {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(ECO_DEF)

# VIA RESISTANCE
# The kit's values in ohms, as its timing set-up gives them in kilohms.
set via_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $via_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
