// Ring-switching and packing unit.
module rsu (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         reg_clk,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,

  // COLUMN INGRESS
  input  logic         col_valid,
  input  logic         col_last,
  input  logic [255:0] col_data,
  output logic         col_ready,

  // CHALLENGE INGRESS
  input  logic         chal_valid,
  input  logic [127:0] chal_data,
  output logic         chal_ready,

  // RESULT EGRESS
  input  logic         res_ready,
  output logic         res_valid,
  output logic         res_last,
  output logic [255:0] res_data,

  // REGISTER PORT
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // SCAN
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Chains are stitched after the floorplan, so the RTL leaves scan_in open and scan_out low.
  assign scan_out = 8'b0;

  // RESETS
  logic core_rst;
  logic core_rst_port;
  logic reg_rst;
  logic reg_rst_port;

  rsu_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_pin(rst_core_n),
    .rst(core_rst),
    .rst_port(core_rst_port)
  );

  rsu_reset_sync u_reg_reset (
    .clk(reg_clk),
    .rst_n_pin(rst_reg_n),
    .rst(reg_rst),
    .rst_port(reg_rst_port)
  );

  // REGISTER PORT
  logic        core_enable;
  logic        core_clear_error;
  logic        core_busy;
  logic        core_error;
  logic [15:0] core_chunks;

  rsu_reg_port u_reg_port (
    .reg_clk(reg_clk),
    .reg_rst(reg_rst),
    .reg_rst_port(reg_rst_port),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .core_enable(core_enable),
    .core_clear_error(core_clear_error),
    .core_busy(core_busy),
    .core_error(core_error),
    .core_chunks(core_chunks)
  );

  // STORE CLIENTS
  logic [1:0]        data_owner;
  logic [1:0]        weight_owner;
  logic [3:0][127:0] data_rdata;
  logic [3:0][127:0] weight_rdata;

  logic [3:0]        pack_ce;
  logic [3:0]        pack_we;
  logic [3:0][7:0]   pack_addr;
  logic [3:0][127:0] pack_wdata;

  logic [3:0]        array_data_ce;
  logic [3:0][7:0]   array_data_addr;
  logic [3:0]        array_weight_ce;
  logic [3:0]        array_weight_we;
  logic [3:0][7:0]   array_weight_addr;
  logic [3:0][127:0] array_weight_wdata;

  logic [3:0]        sumcheck_data_ce;
  logic [3:0]        sumcheck_data_we;
  logic [3:0][7:0]   sumcheck_data_addr;
  logic [3:0][127:0] sumcheck_data_wdata;
  logic [3:0]        sumcheck_weight_ce;
  logic [3:0]        sumcheck_weight_we;
  logic [3:0][7:0]   sumcheck_weight_addr;
  logic [3:0][127:0] sumcheck_weight_wdata;

  logic [3:0]        expander_weight_ce;
  logic [3:0]        expander_weight_we;
  logic [3:0][7:0]   expander_weight_addr;
  logic [3:0][127:0] expander_weight_wdata;

  // SEQUENCER
  logic col_chunk_started;
  logic col_first_allowed;
  logic pack_start;
  logic pack_done;
  logic chal_chunk_started;
  logic chal_first_allowed;
  logic drain_start;
  logic drain_done;
  logic final_accepted;
  logic start_w;
  logic done_w;
  logic start_e;
  logic done_e;
  logic start_tensor;
  logic done_tensor;
  logic start_batch;
  logic done_batch;
  logic sumcheck_start;
  logic sumcheck_done;
  logic acc_owner;

  rsu_sequencer u_sequencer (
    .clk(clk),
    .rst(core_rst),
    .enable(core_enable),
    .col_chunk_started(col_chunk_started),
    .col_first_allowed(col_first_allowed),
    .pack_start(pack_start),
    .pack_done(pack_done),
    .chal_chunk_started(chal_chunk_started),
    .chal_first_allowed(chal_first_allowed),
    .drain_start(drain_start),
    .drain_done(drain_done),
    .final_accepted(final_accepted),
    .start_w(start_w),
    .done_w(done_w),
    .start_e(start_e),
    .done_e(done_e),
    .start_tensor(start_tensor),
    .done_tensor(done_tensor),
    .start_batch(start_batch),
    .done_batch(done_batch),
    .sumcheck_start(sumcheck_start),
    .sumcheck_done(sumcheck_done),
    .data_owner(data_owner),
    .weight_owner(weight_owner),
    .acc_owner(acc_owner),
    .busy(core_busy),
    .chunks(core_chunks)
  );

  // COLUMN PACKER
  rsu_column_packer u_packer (
    .clk(clk),
    .rst(core_rst),
    .rst_port(core_rst_port),
    .scan_en(scan_en),
    .col_valid(col_valid),
    .col_last(col_last),
    .col_data(col_data),
    .col_ready(col_ready),
    .first_beat_allowed(col_first_allowed),
    .pack_start(pack_start),
    .pack_done(pack_done),
    .chunk_started(col_chunk_started),
    .clear_error(core_clear_error),
    .framing_error(core_error),
    .store_ce(pack_ce),
    .store_we(pack_we),
    .store_addr(pack_addr),
    .store_wdata(pack_wdata)
  );

  // CHALLENGE PORT
  logic [127:0] challenge;
  logic         expander_ch_valid;
  logic         expander_ch_ready;
  logic         sumcheck_ch_valid;
  logic         sumcheck_ch_ready;

  rsu_challenge_port u_challenge_port (
    .clk(clk),
    .rst(core_rst),
    .rst_port(core_rst_port),
    .chal_valid(chal_valid),
    .chal_data(chal_data),
    .chal_ready(chal_ready),
    .first_beat_allowed(chal_first_allowed),
    .chunk_retire(final_accepted),
    .chunk_started(chal_chunk_started),
    .beat_data(challenge),
    .expander_valid(expander_ch_valid),
    .expander_ready(expander_ch_ready),
    .sumcheck_valid(sumcheck_ch_valid),
    .sumcheck_ready(sumcheck_ch_ready)
  );

  // ACCUMULATOR PORT
  logic [2:0]   acc_rd_pair;
  logic [255:0] acc_rd_data;
  logic [2:0]   drain_rd_pair;
  logic [2:0]   expander_rd_pair;
  logic         acc_wr_en;
  logic [3:0]   acc_wr_row;
  logic [127:0] acc_wr_data;

  assign acc_rd_pair = acc_owner ? expander_rd_pair : drain_rd_pair;

  // WEIGHT EXPANDER
  rsu_weight_expander u_expander (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .ch_valid(expander_ch_valid),
    .ch_data(challenge),
    .ch_ready(expander_ch_ready),
    .start_w(start_w),
    .done_w(done_w),
    .start_e(start_e),
    .done_e(done_e),
    .weight_ce(expander_weight_ce),
    .weight_we(expander_weight_we),
    .weight_addr(expander_weight_addr),
    .weight_wdata(expander_weight_wdata),
    .weight_rdata(weight_rdata),
    .acc_rd_pair(expander_rd_pair),
    .acc_rd_data(acc_rd_data),
    .acc_wr_en(acc_wr_en),
    .acc_wr_row(acc_wr_row),
    .acc_wr_data(acc_wr_data)
  );

  // SUBFIELD ARRAY
  rsu_subfield_array u_array (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .start_tensor(start_tensor),
    .done_tensor(done_tensor),
    .start_batch(start_batch),
    .done_batch(done_batch),
    .acc_rd_pair(acc_rd_pair),
    .acc_rd_data(acc_rd_data),
    .acc_wr_en(acc_wr_en),
    .acc_wr_row(acc_wr_row),
    .acc_wr_data(acc_wr_data),
    .data_ce(array_data_ce),
    .data_addr(array_data_addr),
    .data_rdata(data_rdata),
    .weight_ce(array_weight_ce),
    .weight_we(array_weight_we),
    .weight_addr(array_weight_addr),
    .weight_wdata(array_weight_wdata),
    .weight_rdata(weight_rdata)
  );

  // SUMCHECK ENGINE
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_last;
  logic         beat_ready;

  rsu_sumcheck u_sumcheck (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .start(sumcheck_start),
    .ch_valid(sumcheck_ch_valid),
    .ch_data(challenge),
    .ch_ready(sumcheck_ch_ready),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_last(beat_last),
    .beat_ready(beat_ready),
    .done(sumcheck_done),
    .data_ce(sumcheck_data_ce),
    .data_we(sumcheck_data_we),
    .data_addr(sumcheck_data_addr),
    .data_wdata(sumcheck_data_wdata),
    .data_rdata(data_rdata),
    .weight_ce(sumcheck_weight_ce),
    .weight_we(sumcheck_weight_we),
    .weight_addr(sumcheck_weight_addr),
    .weight_wdata(sumcheck_weight_wdata),
    .weight_rdata(weight_rdata)
  );

  // RESULT PORT
  rsu_result_port u_result_port (
    .clk(clk),
    .rst(core_rst),
    .rst_port(core_rst_port),
    .res_ready(res_ready),
    .res_valid(res_valid),
    .res_last(res_last),
    .res_data(res_data),
    .drain_start(drain_start),
    .drain_done(drain_done),
    .acc_rd_pair(drain_rd_pair),
    .acc_rd_data(acc_rd_data),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_last(beat_last),
    .beat_ready(beat_ready),
    .final_accepted(final_accepted)
  );

  // DATA STORE
  rsu_bank_store u_data_store (
    .clk(clk),
    .rst(core_rst),
    .owner(data_owner),
    .client0_ce(pack_ce),
    .client0_we(pack_we),
    .client0_addr(pack_addr),
    .client0_wdata(pack_wdata),
    .client1_ce(array_data_ce),
    .client1_we(4'b0),
    .client1_addr(array_data_addr),
    .client1_wdata('0),
    .client2_ce(sumcheck_data_ce),
    .client2_we(sumcheck_data_we),
    .client2_addr(sumcheck_data_addr),
    .client2_wdata(sumcheck_data_wdata),
    .rdata(data_rdata)
  );

  // WEIGHT STORE
  rsu_bank_store u_weight_store (
    .clk(clk),
    .rst(core_rst),
    .owner(weight_owner),
    .client0_ce(expander_weight_ce),
    .client0_we(expander_weight_we),
    .client0_addr(expander_weight_addr),
    .client0_wdata(expander_weight_wdata),
    .client1_ce(array_weight_ce),
    .client1_we(array_weight_we),
    .client1_addr(array_weight_addr),
    .client1_wdata(array_weight_wdata),
    .client2_ce(sumcheck_weight_ce),
    .client2_we(sumcheck_weight_we),
    .client2_addr(sumcheck_weight_addr),
    .client2_wdata(sumcheck_weight_wdata),
    .rdata(weight_rdata)
  );

endmodule
