// One row of the subfield array with its multipliers and its accumulator row behind per-phase clock gates.
module rsu_subfield_row
  import rsu_pkg::*;
(
  input  logic                      clk,
  input  logic                      operand_clk,
  input  logic                      scan_en,
  input  logic [7:0]                weight_byte,
  input  logic [127:0]              row_data,
  input  logic [$clog2(PHASES)-1:0] phase,
  input  logic                      batch,
  input  logic [PHASES-1:0]         accumulate,
  input  logic                      write_select,
  input  logic [127:0]              write_data,
  output logic [127:0]              acc_row,
  output logic [8*GROUPS-1:0]       products
);

  // MULTIPLIERS
  for (genvar g = 0; g < GROUPS; g++) begin : g_cell
    rsu_subfield_cell multiplier_cell (
      .clk(operand_clk),
      .weight_byte(weight_byte),
      .row_bytes(row_data[8*PHASES*g +: 8*PHASES]),
      .acc_bytes(acc_row[8*PHASES*g +: 8*PHASES]),
      .phase(phase),
      .batch(batch),
      .product(products[8*g +: 8])
    );
  end

  // ACCUMULATOR ROW
  // Gate p clocks bytes PHASES*g + p, which are all written in phase p, so they need no hold path.
  for (genvar p = 0; p < PHASES; p++) begin : g_phase
    logic                acc_clk;
    logic [8*GROUPS-1:0] acc_bytes;

    rsu_clock_gate acc_gate (
      .clk(clk),
      .enable(accumulate[p] | write_select),
      .test_enable(scan_en),
      .gclk(acc_clk)
    );

    for (genvar g = 0; g < GROUPS; g++) begin : g_byte
      localparam int J = PHASES * g + p;

      always_ff @(posedge acc_clk) begin
        if (write_select) begin
          acc_bytes[8*g +: 8] <= write_data[8*J +: 8];
        end else begin
          acc_bytes[8*g +: 8] <= acc_bytes[8*g +: 8] ^ products[8*g +: 8];
        end
      end

      assign acc_row[8*J +: 8] = acc_bytes[8*g +: 8];
    end
  end

endmodule
