package rsu_ref_pkg;

  localparam int ROWS = 1024;
  localparam int COLUMN_BEATS = 512;
  localparam int CHALLENGES = 24;
  localparam int RESULT_BEATS = 19;
  localparam int ROUNDS = 10;

  // TOWER FIELD
  // T(k+1) = T(k)[X_k]/(X_k^2 + X_(k-1) X_k + 1) with X_(-1) = 1, low half first.
  // Each level has its own multiply and its own product by the generator X_(k-1) of
  // T(k), because the bench simulator takes no recursive functions.

  function automatic logic [1:0] times_generator_t1(input logic [1:0] c);
    return {c[0] ^ c[1], c[1]};
  endfunction

  function automatic logic [3:0] times_generator_t2(input logic [3:0] c);
    return {c[1:0] ^ times_generator_t1(c[3:2]), c[3:2]};
  endfunction

  function automatic logic [7:0] times_generator_t3(input logic [7:0] c);
    return {c[3:0] ^ times_generator_t2(c[7:4]), c[7:4]};
  endfunction

  function automatic logic [15:0] times_generator_t4(input logic [15:0] c);
    return {c[7:0] ^ times_generator_t3(c[15:8]), c[15:8]};
  endfunction

  function automatic logic [31:0] times_generator_t5(input logic [31:0] c);
    return {c[15:0] ^ times_generator_t4(c[31:16]), c[31:16]};
  endfunction

  function automatic logic [63:0] times_generator_t6(input logic [63:0] c);
    return {c[31:0] ^ times_generator_t5(c[63:32]), c[63:32]};
  endfunction

  function automatic logic [1:0] multiply_t1(input logic [1:0] a, input logic [1:0] b);
    logic m0, m1, m2;
    m0 = a[0] & b[0];
    m1 = a[1] & b[1];
    m2 = (a[0] ^ a[1]) & (b[0] ^ b[1]);
    return {m2 ^ m0, m0 ^ m1};
  endfunction

  function automatic logic [3:0] multiply_t2(input logic [3:0] a, input logic [3:0] b);
    logic [1:0] m0, m1, m2;
    m0 = multiply_t1(a[1:0], b[1:0]);
    m1 = multiply_t1(a[3:2], b[3:2]);
    m2 = multiply_t1(a[1:0] ^ a[3:2], b[1:0] ^ b[3:2]);
    return {m2 ^ m0 ^ m1 ^ times_generator_t1(m1), m0 ^ m1};
  endfunction

  function automatic logic [7:0] multiply_t3_tower(input logic [7:0] a, input logic [7:0] b);
    /*verilator no_inline_task*/
    logic [3:0] m0, m1, m2;
    m0 = multiply_t2(a[3:0], b[3:0]);
    m1 = multiply_t2(a[7:4], b[7:4]);
    m2 = multiply_t2(a[3:0] ^ a[7:4], b[3:0] ^ b[7:4]);
    return {m2 ^ m0 ^ m1 ^ times_generator_t2(m1), m0 ^ m1};
  endfunction

  // GF(2^8) products by table for the tensor and the batching weights
  logic [7:0] gf8_table [65536];
  bit gf8_table_ready = 0;

  function automatic void build_tables();
    for (int a = 0; a < 256; a++) begin
      for (int b = 0; b < 256; b++) begin
        gf8_table[a * 256 + b] = multiply_t3_tower(8'(a), 8'(b));
      end
    end
    gf8_table_ready = 1;
  endfunction

  function automatic logic [7:0] multiply_t3(input logic [7:0] a, input logic [7:0] b);
    return gf8_table[{a, b}];
  endfunction

  // T4 to T7 stay out of line, because the bench compiler otherwise inlines the whole tree at every call.
  function automatic logic [15:0] multiply_t4(input logic [15:0] a, input logic [15:0] b);
    /*verilator no_inline_task*/
    logic [7:0] m0, m1, m2;
    m0 = multiply_t3_tower(a[7:0], b[7:0]);
    m1 = multiply_t3_tower(a[15:8], b[15:8]);
    m2 = multiply_t3_tower(a[7:0] ^ a[15:8], b[7:0] ^ b[15:8]);
    return {m2 ^ m0 ^ m1 ^ times_generator_t3(m1), m0 ^ m1};
  endfunction

  function automatic logic [31:0] multiply_t5(input logic [31:0] a, input logic [31:0] b);
    /*verilator no_inline_task*/
    logic [15:0] m0, m1, m2;
    m0 = multiply_t4(a[15:0], b[15:0]);
    m1 = multiply_t4(a[31:16], b[31:16]);
    m2 = multiply_t4(a[15:0] ^ a[31:16], b[15:0] ^ b[31:16]);
    return {m2 ^ m0 ^ m1 ^ times_generator_t4(m1), m0 ^ m1};
  endfunction

  function automatic logic [63:0] multiply_t6(input logic [63:0] a, input logic [63:0] b);
    /*verilator no_inline_task*/
    logic [31:0] m0, m1, m2;
    m0 = multiply_t5(a[31:0], b[31:0]);
    m1 = multiply_t5(a[63:32], b[63:32]);
    m2 = multiply_t5(a[31:0] ^ a[63:32], b[31:0] ^ b[63:32]);
    return {m2 ^ m0 ^ m1 ^ times_generator_t5(m1), m0 ^ m1};
  endfunction

  function automatic logic [127:0] multiply_t7(input logic [127:0] a, input logic [127:0] b);
    /*verilator no_inline_task*/
    logic [63:0] m0, m1, m2;
    m0 = multiply_t6(a[63:0], b[63:0]);
    m1 = multiply_t6(a[127:64], b[127:64]);
    m2 = multiply_t6(a[63:0] ^ a[127:64], b[63:0] ^ b[127:64]);
    return {m2 ^ m0 ^ m1 ^ times_generator_t6(m1), m0 ^ m1};
  endfunction

  function automatic logic [7:0] gf8_multiply(input logic [7:0] a, input logic [7:0] b);
    if (!gf8_table_ready) build_tables();
    return multiply_t3(a, b);
  endfunction

  function automatic logic [127:0] gf128_multiply(input logic [127:0] a, input logic [127:0] b);
    if (!gf8_table_ready) build_tables();
    return multiply_t7(a, b);
  endfunction

  // T3 scalar times a T7 element, byte by byte
  function automatic logic [127:0] gf128_scale(input logic [7:0] scalar, input logic [127:0] x);
    logic [127:0] y;
    for (int u = 0; u < 16; u++) y[8*u +: 8] = multiply_t3(scalar, x[8*u +: 8]);
    return y;
  endfunction

  // CHUNK WORK TABLES
  logic [127:0] rows [ROWS];
  logic [127:0] weights [ROWS];
  logic [127:0] batch [ROWS];
  logic [127:0] equality [16];
  logic [7:0] tensor [16][16];

  // packed row v = 256 blk + 32 q + m is byte m of beat 128 blk + 8 c + q, byte c of the row
  function automatic void pack_rows(ref logic [255:0] beats [COLUMN_BEATS]);
    for (int v = 0; v < ROWS; v++) begin
      for (int c = 0; c < 16; c++) begin
        rows[v][8*c +: 8] = beats[128 * (v >> 8) + 8 * c + ((v >> 5) & 7)][8 * (v & 31) +: 8];
      end
    end
  endfunction

  function automatic void expand_weights(ref logic [127:0] challenges [CHALLENGES]);
    logic [127:0] product;
    weights[0] = 128'd1;
    for (int k = 0; k < 10; k++) begin
      for (int j = 0; j < (1 << k); j++) begin
        product = multiply_t7(weights[j], challenges[k]);
        weights[j + (1 << k)] = product;
        weights[j] = weights[j] ^ product;
      end
    end
  endfunction

  function automatic void expand_equality(ref logic [127:0] challenges [CHALLENGES]);
    logic [127:0] product;
    equality[0] = 128'd1;
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < (1 << k); j++) begin
        product = multiply_t7(equality[j], challenges[10 + k]);
        equality[j + (1 << k)] = product;
        equality[j] = equality[j] ^ product;
      end
    end
  endfunction

  function automatic void build_tensor();
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) tensor[i][j] = 8'd0;
    end
    for (int v = 0; v < ROWS; v++) begin
      for (int i = 0; i < 16; i++) begin
        for (int j = 0; j < 16; j++) begin
          tensor[i][j] ^= multiply_t3(weights[v][8*i +: 8], rows[v][8*j +: 8]);
        end
      end
    end
  endfunction

  function automatic void build_batch();
    for (int v = 0; v < ROWS; v++) begin
      batch[v] = 128'd0;
      for (int u = 0; u < 16; u++) batch[v] ^= gf128_scale(weights[v][8*u +: 8], equality[u]);
    end
  endfunction

  function automatic logic [127:0] tensor_row(input int i);
    logic [127:0] row;
    for (int j = 0; j < 16; j++) row[8*j +: 8] = tensor[i][j];
    return row;
  endfunction

  // round polynomials on the tables of 2P entries, then fold in place
  function automatic void run_sumcheck(ref logic [127:0] challenges [CHALLENGES],
                                       ref logic [255:0] results [RESULT_BEATS]);
    logic [127:0] c0, c2, dt, da, rho;
    int size;
    size = ROWS;
    for (int k = 0; k < ROUNDS; k++) begin
      c0 = 128'd0;
      c2 = 128'd0;
      for (int j = 0; j < size / 2; j++) begin
        dt = rows[2*j] ^ rows[2*j + 1];
        da = batch[2*j] ^ batch[2*j + 1];
        c0 ^= multiply_t7(rows[2*j], batch[2*j]);
        c2 ^= multiply_t7(dt, da);
      end
      results[8 + k] = {c2, c0};

      rho = challenges[14 + k];
      for (int j = 0; j < size / 2; j++) begin
        dt = rows[2*j] ^ rows[2*j + 1];
        da = batch[2*j] ^ batch[2*j + 1];
        rows[j] = rows[2*j] ^ multiply_t7(rho, dt);
        batch[j] = batch[2*j] ^ multiply_t7(rho, da);
      end
      size = size / 2;
    end
    results[18] = {batch[0], rows[0]};
  endfunction

  // CHUNK
  // beats 0..7 tensor rows, 8..17 round polynomials, 18 final beat (res_last)
  function automatic void chunk_results(ref logic [255:0] beats [COLUMN_BEATS],
                                        ref logic [127:0] challenges [CHALLENGES],
                                        ref logic [255:0] results [RESULT_BEATS]);
    if (!gf8_table_ready) build_tables();
    pack_rows(beats);
    expand_weights(challenges);
    build_tensor();
    for (int b = 0; b < 8; b++) results[b] = {tensor_row(2*b + 1), tensor_row(2*b)};
    expand_equality(challenges);
    build_batch();
    run_sumcheck(challenges, results);
  endfunction

endpackage
