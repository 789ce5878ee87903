// Pipelined GF(2^128) tower multiplier by Karatsuba over the tower, three register stages behind a clock gate.
module rsu_gf128_mul (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [127:0] a,
  input  logic [127:0] b,
  output logic         out_valid,
  output logic [127:0] p
);

  // PRODUCTS BY X_(k-1) IN T(k)
  function automatic logic [1:0] x_times_t1(input logic [1:0] c);
    return {c[0] ^ c[1], c[1]};
  endfunction

  function automatic logic [3:0] x_times_t2(input logic [3:0] c);
    return {c[1:0] ^ x_times_t1(c[3:2]), c[3:2]};
  endfunction

  function automatic logic [7:0] x_times_t3(input logic [7:0] c);
    return {c[3:0] ^ x_times_t2(c[7:4]), c[7:4]};
  endfunction

  function automatic logic [15:0] x_times_t4(input logic [15:0] c);
    return {c[7:0] ^ x_times_t3(c[15:8]), c[15:8]};
  endfunction

  function automatic logic [31:0] x_times_t5(input logic [31:0] c);
    return {c[15:0] ^ x_times_t4(c[31:16]), c[31:16]};
  endfunction

  function automatic logic [63:0] x_times_t6(input logic [63:0] c);
    return {c[31:0] ^ x_times_t5(c[63:32]), c[63:32]};
  endfunction

  // KARATSUBA RECOMBINATION
  // m0 = low halves, m1 = high halves, m2 = sums of halves
  function automatic logic [15:0] combine_t4(input logic [7:0] m0, input logic [7:0] m1, input logic [7:0] m2);
    return {m2 ^ m0 ^ m1 ^ x_times_t3(m1), m0 ^ m1};
  endfunction

  function automatic logic [31:0] combine_t5(input logic [15:0] m0, input logic [15:0] m1, input logic [15:0] m2);
    return {m2 ^ m0 ^ m1 ^ x_times_t4(m1), m0 ^ m1};
  endfunction

  function automatic logic [63:0] combine_t6(input logic [31:0] m0, input logic [31:0] m1, input logic [31:0] m2);
    return {m2 ^ m0 ^ m1 ^ x_times_t5(m1), m0 ^ m1};
  endfunction

  function automatic logic [127:0] combine_t7(input logic [63:0] m0, input logic [63:0] m1, input logic [63:0] m2);
    return {m2 ^ m0 ^ m1 ^ x_times_t6(m1), m0 ^ m1};
  endfunction

  // CLOCK GATE AND VALID PIPELINE
  logic gclk;
  logic valid_1;
  logic valid_2;

  rsu_clock_gate pipeline_gate (
    .clk(clk),
    .enable(in_valid | valid_1 | valid_2),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
      out_valid <= valid_2;
    end
  end

  // STAGE 1: OPERAND SUMS DOWN TO T5
  logic [63:0] a6 [3];
  logic [63:0] b6 [3];
  logic [31:0] a5 [9];
  logic [31:0] b5 [9];
  logic [31:0] a5_q [9];
  logic [31:0] b5_q [9];

  assign a6[0] = a[63:0];
  assign a6[1] = a[127:64];
  assign a6[2] = a[63:0] ^ a[127:64];
  assign b6[0] = b[63:0];
  assign b6[1] = b[127:64];
  assign b6[2] = b[63:0] ^ b[127:64];

  for (genvar n = 0; n < 3; n++) begin : g_sum_t5
    assign a5[3*n] = a6[n][31:0];
    assign a5[3*n+1] = a6[n][63:32];
    assign a5[3*n+2] = a6[n][31:0] ^ a6[n][63:32];
    assign b5[3*n] = b6[n][31:0];
    assign b5[3*n+1] = b6[n][63:32];
    assign b5[3*n+2] = b6[n][31:0] ^ b6[n][63:32];
  end

  always_ff @(posedge gclk) begin
    a5_q <= a5;
    b5_q <= b5;
  end

  // STAGE 2: OPERAND SUMS DOWN TO T3, 81 GF(2^8) PRODUCTS
  logic [15:0] a4 [27];
  logic [15:0] b4 [27];
  logic [7:0] a3 [81];
  logic [7:0] b3 [81];
  logic [7:0] p3 [81];
  logic [7:0] p3_q [81];

  for (genvar n = 0; n < 9; n++) begin : g_sum_t4
    assign a4[3*n] = a5_q[n][15:0];
    assign a4[3*n+1] = a5_q[n][31:16];
    assign a4[3*n+2] = a5_q[n][15:0] ^ a5_q[n][31:16];
    assign b4[3*n] = b5_q[n][15:0];
    assign b4[3*n+1] = b5_q[n][31:16];
    assign b4[3*n+2] = b5_q[n][15:0] ^ b5_q[n][31:16];
  end

  for (genvar n = 0; n < 27; n++) begin : g_sum_t3
    assign a3[3*n] = a4[n][7:0];
    assign a3[3*n+1] = a4[n][15:8];
    assign a3[3*n+2] = a4[n][7:0] ^ a4[n][15:8];
    assign b3[3*n] = b4[n][7:0];
    assign b3[3*n+1] = b4[n][15:8];
    assign b3[3*n+2] = b4[n][7:0] ^ b4[n][15:8];
  end

  for (genvar n = 0; n < 81; n++) begin : g_mul_t3
    rsu_gf8_mul multiplier (
      .a(a3[n]),
      .b(b3[n]),
      .p(p3[n])
    );
  end

  always_ff @(posedge gclk) begin
    p3_q <= p3;
  end

  // STAGE 3: RECOMBINATION UP TO T7
  logic [15:0] p4 [27];
  logic [31:0] p5 [9];
  logic [63:0] p6 [3];

  for (genvar n = 0; n < 27; n++) begin : g_combine_t4
    assign p4[n] = combine_t4(p3_q[3*n], p3_q[3*n+1], p3_q[3*n+2]);
  end

  for (genvar n = 0; n < 9; n++) begin : g_combine_t5
    assign p5[n] = combine_t5(p4[3*n], p4[3*n+1], p4[3*n+2]);
  end

  for (genvar n = 0; n < 3; n++) begin : g_combine_t6
    assign p6[n] = combine_t6(p5[3*n], p5[3*n+1], p5[3*n+2]);
  end

  always_ff @(posedge gclk) begin
    p <= combine_t7(p6[0], p6[1], p6[2]);
  end

endmodule
