// Two-entry skid buffer with registered ready, valid and data on both sides.
module rsu_skid #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_port,
  input  logic             hold,        // stops acceptance from the next cycle on
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             accept;
  logic             out_free;
  logic             skid_valid;
  logic             skid_valid_next;
  logic [WIDTH-1:0] skid_data;

  assign accept = in_valid & in_ready;
  assign out_free = ~out_valid | out_ready;

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst_port) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid | accept;
    end
  end

  // The data enables leave in_valid out, so the input port's late arrival reaches only one mux.
  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  // SKID REGISTER
  assign skid_valid_next = ~out_free & (skid_valid | accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (~out_free & ~skid_valid) begin
      skid_data <= in_data;
    end
  end

  // INPUT READY
  // Ready is a flop, so it stays high while the skid entry is free and no hold was seen.
  always_ff @(posedge clk) begin
    if (rst_port) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ~skid_valid_next & ~hold;
    end
  end

endmodule
