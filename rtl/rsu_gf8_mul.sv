// GF(2^8) tower multiplier built by Karatsuba recursion down to GF(2).
module rsu_gf8_mul (
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] p
);

  // PRODUCT IN T1
  function automatic logic [1:0] mul_t1(input logic [1:0] x, input logic [1:0] y);
    logic m0;
    logic m1;
    logic m2;
    m0 = x[0] & y[0];
    m1 = x[1] & y[1];
    m2 = (x[0] ^ x[1]) & (y[0] ^ y[1]);
    return {m2 ^ m0, m0 ^ m1};
  endfunction

  // PRODUCT BY X_0 IN T1
  function automatic logic [1:0] mulx_t1(input logic [1:0] c);
    return {c[0] ^ c[1], c[1]};
  endfunction

  // PRODUCT IN T2
  function automatic logic [3:0] mul_t2(input logic [3:0] x, input logic [3:0] y);
    logic [1:0] m0;
    logic [1:0] m1;
    logic [1:0] m2;
    m0 = mul_t1(x[1:0], y[1:0]);
    m1 = mul_t1(x[3:2], y[3:2]);
    m2 = mul_t1(x[1:0] ^ x[3:2], y[1:0] ^ y[3:2]);
    return {m2 ^ m0 ^ m1 ^ mulx_t1(m1), m0 ^ m1};
  endfunction

  // PRODUCT BY X_1 IN T2
  function automatic logic [3:0] mulx_t2(input logic [3:0] c);
    return {c[1:0] ^ mulx_t1(c[3:2]), c[3:2]};
  endfunction

  // PRODUCT IN T3
  logic [3:0] low_product;
  logic [3:0] high_product;
  logic [3:0] sum_product;

  assign low_product = mul_t2(a[3:0], b[3:0]);
  assign high_product = mul_t2(a[7:4], b[7:4]);
  assign sum_product = mul_t2(a[3:0] ^ a[7:4], b[3:0] ^ b[7:4]);
  assign p = {sum_product ^ low_product ^ high_product ^ mulx_t2(high_product), low_product ^ high_product};

endmodule
