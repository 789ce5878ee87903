// Gray-coded count crossing from clk to reg_clk that takes only a value seen twice.
module rsu_gray_cross #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] count,
  input  logic             reg_clk,
  output logic [WIDTH-1:0] reg_count
);

  logic [WIDTH-1:0] gray;
  logic [WIDTH-1:0] gray_seen;
  logic [WIDTH-1:0] gray_last;
  logic [WIDTH-1:0] gray_held;

  // GRAY ENCODE
  always_ff @(posedge clk) begin
    gray <= count ^ (count >> 1);
  end

  rsu_sync #(
    .WIDTH(WIDTH)
  ) u_sync (
    .clk(reg_clk),
    .d(gray),
    .q(gray_seen)
  );

  // AGREEMENT FILTER
  // A core reset moves several bits at once, and one sample may mix the old and new counts.
  always_ff @(posedge reg_clk) begin
    gray_last <= gray_seen;
  end

  always_ff @(posedge reg_clk) begin
    if (gray_seen == gray_last) begin
      gray_held <= gray_seen;
    end
  end

  // GRAY DECODE
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      reg_count[i] = ^(gray_held >> i);
    end
  end

endmodule
