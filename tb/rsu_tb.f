rtl/rsu_pkg.sv
rtl/rsu.sv
rtl/rsu_bank_store.sv
rtl/rsu_challenge_port.sv
rtl/rsu_clock_gate.sv
rtl/rsu_column_packer.sv
rtl/rsu_control_cross.sv
rtl/rsu_corner_turn.sv
rtl/rsu_gf128_mul.sv
rtl/rsu_gf8_mul.sv
rtl/rsu_gray_cross.sv
rtl/rsu_reg_port.sv
rtl/rsu_reset_sync.sv
rtl/rsu_result_port.sv
rtl/rsu_sequencer.sv
rtl/rsu_skid.sv
rtl/rsu_sram_256x128.sv
rtl/rsu_sram_64x256.sv
rtl/rsu_subfield_array.sv
rtl/rsu_subfield_cell.sv
rtl/rsu_subfield_row.sv
rtl/rsu_sumcheck.sv
rtl/rsu_sync.sv
rtl/rsu_weight_expander.sv
rtl/macro_models/fakeram7_64x256.sv
rtl/macro_models/fakeram_256x128.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tb/rsu_ref_pkg.sv
tb/rsu_tb.sv
tb/rsu_tb_probes.sv
