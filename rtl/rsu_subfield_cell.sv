// One subfield array multiplier with its weight and operand distribution registers.
module rsu_subfield_cell
  import rsu_pkg::*;
(
  input  logic                      clk,
  input  logic [7:0]                weight_byte,
  input  logic [8*PHASES-1:0]       row_bytes,
  input  logic [8*PHASES-1:0]       acc_bytes,
  input  logic [$clog2(PHASES)-1:0] phase,
  input  logic                      batch,
  output logic [7:0]                product
);

  logic [7:0] weight_q;
  logic [7:0] operand_q;

  // DISTRIBUTION REGISTERS
  always_ff @(posedge clk) begin
    weight_q <= weight_byte;
    if (batch) begin
      operand_q <= acc_bytes[{phase, 3'b000} +: 8];
    end else begin
      operand_q <= row_bytes[{phase, 3'b000} +: 8];
    end
  end

  rsu_gf8_mul multiplier (
    .a(weight_q),
    .b(operand_q),
    .p(product)
  );

endmodule
