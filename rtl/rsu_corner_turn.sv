// Corner-turn register of 16 x 16 bytes that loads two columns and drains two packed rows a cycle.
module rsu_corner_turn (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         advance,
  input  logic         direction,   // 0: shift toward y = 0, 1: shift toward x = 0
  input  logic [127:0] line_even,   // column 2t of the tile, byte b is tile row b
  input  logic [127:0] line_odd,    // column 2t + 1
  output logic [127:0] row_even,    // packed row 2t of the previous tile
  output logic [127:0] row_odd      // packed row 2t + 1
);

  // A tile loaded while shifting one way sits transposed for the other way, so the direction
  // alternates every tile and each byte takes either its x + 2 or its y + 2 neighbour.
  logic [15:0][15:0][7:0] grid;      // grid[x][y]
  logic [15:0][15:0][7:0] grid_next;
  logic [1:0][15:0][7:0]  line;
  logic                   gclk;

  assign line[0] = line_even;
  assign line[1] = line_odd;

  // CLOCK GATE
  rsu_clock_gate u_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // SHIFT NETWORK
  for (genvar x = 0; x < 16; x++) begin : g_x
    for (genvar y = 0; y < 16; y++) begin : g_y
      if (x < 14 && y < 14) begin : g_inner
        assign grid_next[x][y] = direction ? grid[x + 2][y] : grid[x][y + 2];
      end else if (y < 14) begin : g_x_edge
        assign grid_next[x][y] = direction ? line[x - 14][y] : grid[x][y + 2];
      end else if (x < 14) begin : g_y_edge
        assign grid_next[x][y] = direction ? grid[x + 2][y] : line[y - 14][x];
      end else begin : g_corner
        assign grid_next[x][y] = direction ? line[x - 14][y] : line[y - 14][x];
      end

      always_ff @(posedge gclk) begin
        grid[x][y] <= grid_next[x][y];
      end
    end
  end

  // DRAIN EDGE
  for (genvar b = 0; b < 16; b++) begin : g_row
    assign row_even[8*b +: 8] = direction ? grid[0][b] : grid[b][0];
    assign row_odd[8*b +: 8] = direction ? grid[1][b] : grid[b][1];
  end

endmodule
