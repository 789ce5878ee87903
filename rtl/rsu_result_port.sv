// Result egress for the tensor drain and the sumcheck beats.
module rsu_result_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_port,

  // RESULT EGRESS
  input  logic         res_ready,
  output logic         res_valid,
  output logic         res_last,
  output logic [255:0] res_data,

  // TENSOR DRAIN
  input  logic         drain_start,
  output logic         drain_done,       // last pair taken from the accumulator
  output logic [2:0]   acc_rd_pair,
  input  logic [255:0] acc_rd_data,

  // SUMCHECK BEATS
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic         beat_last,
  output logic         beat_ready,

  // SEQUENCER
  output logic         final_accepted    // final beat accepted, one cycle late
);

  logic         in_valid;
  logic [256:0] in_data;
  logic         in_ready;
  logic         egress_last;

  // DRAIN REGISTER
  // The accumulator sits mid-die, so its 256-bit pair is registered before the egress mux.
  logic         drain_active;
  logic [2:0]   drain_pair;
  logic         drain_valid;
  logic [255:0] drain_data;
  logic         drain_push;
  logic         drain_load;

  assign drain_push = drain_valid & in_ready;
  assign drain_load = drain_active & (~drain_valid | drain_push);
  assign drain_done = drain_load & (drain_pair == 3'd7);
  assign acc_rd_pair = drain_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_active <= 1'b0;
      drain_pair <= '0;
      drain_valid <= 1'b0;
    end else begin
      if (drain_start) begin
        drain_active <= 1'b1;
      end else if (drain_done) begin
        drain_active <= 1'b0;
      end
      if (drain_load) begin
        drain_pair <= drain_pair + 3'd1;
      end
      drain_valid <= drain_load | (drain_valid & ~in_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (drain_load) begin
      drain_data <= acc_rd_data;
    end
  end

  // EGRESS MUX
  assign in_valid = drain_valid | beat_valid;
  assign in_data = drain_valid ? {1'b0, drain_data} : {beat_last, beat_data};
  assign beat_ready = in_ready & ~drain_valid;

  // EGRESS SKID
  rsu_skid #(
    .WIDTH(257)
  ) u_egress (
    .clk(clk),
    .rst(rst),
    .rst_port(rst_port),
    .hold(1'b0),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_ready(in_ready),
    .out_valid(res_valid),
    .out_data({egress_last, res_data}),
    .out_ready(res_ready)
  );

  // The skid data is not reset, so res_last is qualified to stay known while res_valid is low.
  assign res_last = res_valid & egress_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      final_accepted <= 1'b0;
    end else begin
      final_accepted <= res_valid & res_ready & res_last;
    end
  end

endmodule
