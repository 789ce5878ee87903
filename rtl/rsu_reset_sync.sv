// Three-stage reset synchronizer with an early reset for port handshake flops.
module rsu_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst,        // logic reset, stage 3
  output logic rst_port    // handshake reset, stage 2 or 3
);

  logic stage2_n;

  // STAGES 1 AND 2
  rsu_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .d(rst_n_pin),
    .q(stage2_n)
  );

  // STAGE 3
  always_ff @(posedge clk) begin
    rst <= ~stage2_n;
  end

  // Handshake flops enter reset one cycle before the logic and leave it together with the logic.
  assign rst_port = ~stage2_n | rst;

endmodule
