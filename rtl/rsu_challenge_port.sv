// Challenge ingress that routes each beat to the unit of the current step.
module rsu_challenge_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_port,

  // CHALLENGE INGRESS
  input  logic         chal_valid,
  input  logic [127:0] chal_data,
  output logic         chal_ready,

  // SEQUENCER
  input  logic         first_beat_allowed,  // r_0 of a chunk that has not started may be taken
  input  logic         chunk_retire,        // final beat of the previous chunk accepted
  output logic         chunk_started,       // r_0 accepted, one cycle late

  // UNITS
  output logic [127:0] beat_data,
  output logic         expander_valid,
  input  logic         expander_ready,
  output logic         sumcheck_valid,
  input  logic         sumcheck_ready
);

  localparam int LAST_BEAT = 23;            // r_0..r_9, b_0..b_3, rho_1..rho_10
  localparam int LAST_EXPANDER_BEAT = 13;

  // PORT COUNT
  logic       port_accept;
  logic [4:0] port_count;
  logic       port_at_zero;
  logic       port_at_last;
  logic       waiting;        // all beats of a chunk taken, its final beat not yet accepted
  logic       after_zero;
  logic       hold;

  assign port_accept = chal_valid & chal_ready;
  assign port_at_zero = port_count == 5'd0;
  assign port_at_last = port_count == 5'(LAST_BEAT);

  always_ff @(posedge clk) begin
    if (rst) begin
      port_count <= '0;
    end else if (port_accept) begin
      port_count <= port_at_last ? 5'd0 : port_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= 1'b0;
    end else if (port_accept & port_at_last) begin
      waiting <= 1'b1;
    end else if (chunk_retire) begin
      waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chunk_started <= 1'b0;
    end else begin
      chunk_started <= port_accept & port_at_zero;
    end
  end

  // INGRESS HOLD
  // The skid registers its ready, so the hold looks at the count after this cycle's transfer.
  // waiting is still high in the retire cycle, which covers the sequencer's one-cycle-old chunk state.
  assign after_zero = port_accept ? port_at_last : port_at_zero;
  assign hold = (after_zero & (waiting | ~first_beat_allowed)) | (port_accept & port_at_last);

  // INGRESS SKID
  logic beat_valid;
  logic beat_ready;

  rsu_skid #(
    .WIDTH(128)
  ) u_ingress (
    .clk(clk),
    .rst(rst),
    .rst_port(rst_port),
    .hold(hold),
    .in_valid(chal_valid),
    .in_data(chal_data),
    .in_ready(chal_ready),
    .out_valid(beat_valid),
    .out_data(beat_data),
    .out_ready(beat_ready)
  );

  // ROUTING
  logic [4:0] route_count;
  logic       route_at_switch;
  logic       route_at_last;
  logic       to_sumcheck;
  logic       deliver;

  assign beat_ready = to_sumcheck ? sumcheck_ready : expander_ready;
  assign deliver = beat_valid & beat_ready;
  assign expander_valid = beat_valid & ~to_sumcheck;
  assign sumcheck_valid = beat_valid & to_sumcheck;
  assign route_at_switch = route_count == 5'(LAST_EXPANDER_BEAT);
  assign route_at_last = route_count == 5'(LAST_BEAT);

  always_ff @(posedge clk) begin
    if (rst) begin
      route_count <= '0;
      to_sumcheck <= 1'b0;
    end else if (deliver) begin
      route_count <= route_at_last ? 5'd0 : route_count + 5'd1;
      if (route_at_switch) begin
        to_sumcheck <= 1'b1;
      end else if (route_at_last) begin
        to_sumcheck <= 1'b0;
      end
    end
  end

endmodule
