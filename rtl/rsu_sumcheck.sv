// Sumcheck engine that computes the round polynomials and folds T and A in place on one GF(2^128) multiplier.
module rsu_sumcheck
  import rsu_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               start,
  input  logic               ch_valid,
  input  logic [127:0]       ch_data,
  output logic               ch_ready,
  output logic               beat_valid,
  output logic [255:0]       beat_data,
  output logic               beat_last,
  input  logic               beat_ready,
  output logic               done,         // final fold landed, the stores are no longer read or written
  output logic [3:0]         data_ce,
  output logic [3:0]         data_we,
  output logic [3:0][7:0]    data_addr,
  output logic [3:0][127:0]  data_wdata,
  input  logic [3:0][127:0]  data_rdata,
  output logic [3:0]         weight_ce,
  output logic [3:0]         weight_we,
  output logic [3:0][7:0]    weight_addr,
  output logic [3:0][127:0]  weight_wdata,
  input  logic [3:0][127:0]  weight_rdata
);

  // Round 1 reads a pair every two cycles and multiplies (T0, A0) and (T0 + T1, A0 + A1).
  // A fold round takes a window of four cycles per pair, with slots for fold T, fold A, one polynomial product
  // and one free slot. Pair j + 1 is read during window j, and window P reads pair 0 of the next round.
  localparam int C0_STAGE = RD_LATENCY + 1;
  localparam int C2_STAGE = RD_LATENCY + 2;

  typedef enum logic [2:0] {
    IDLE,
    FIRST,
    WAIT,
    FOLD,
    BEAT
  } state_t;

  typedef enum logic [1:0] {
    FOLD_T,
    FOLD_A,
    POLY_C0,
    POLY_C2
  } kind_t;

  state_t      state;
  logic [10:0] pairs;          // P, the pairs of the fold in progress
  logic [9:0]  window;
  logic [3:0]  slot;           // one-hot within a window
  logic        final_fold;     // the fold of rho_10, with P = 1
  logic        accept;
  logic        beat_taken;
  logic        land_last;

  assign ch_ready = state == WAIT;
  assign accept = ch_valid & ch_ready;
  assign beat_valid = state == BEAT;
  assign beat_taken = beat_valid & beat_ready;

  // WINDOW PLAN OF A FOLD ROUND
  // fold pair w while w < P, read pair w + 1 while w + 1 < P, polynomial product for 1 <= w <= P
  logic [10:0] fold_pairs;     // P of the round being planned
  logic [9:0] next_window;
  logic       plan_fold;
  logic       plan_read;
  logic       plan_poly;
  logic       plan_first;
  logic       plan_end;
  logic [8:0] read_pair;

  assign fold_pairs = accept ? {1'b0, pairs[10:1]} : pairs;
  assign next_window = (state == FOLD) ? window + 1'b1 : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      plan_fold <= 1'b0;
      plan_read <= 1'b0;
      plan_poly <= 1'b0;
      plan_first <= 1'b0;
      plan_end <= 1'b0;
      read_pair <= '0;
    end else if (accept | ((state == FOLD) & slot[3])) begin
      plan_fold <= {1'b0, next_window} < fold_pairs;
      plan_read <= ({1'b0, next_window} + 11'd1 < fold_pairs) | (({1'b0, next_window} == fold_pairs) & (fold_pairs != 11'd1));
      plan_poly <= (next_window != '0) & ({1'b0, next_window} <= fold_pairs) & (fold_pairs != 11'd1);
      plan_first <= (next_window == 10'd1) | (next_window == 10'd2);
      plan_end <= {1'b0, next_window} == fold_pairs;
      read_pair <= ({1'b0, next_window} == fold_pairs) ? '0 : next_window[8:0] + 1'b1;
    end
  end

  // SEQUENCE
  logic [9:0]  first_pair;     // round 1 pair being read
  logic        first_read;

  assign first_read = (state == FIRST) & slot[0] & (first_pair <= 10'd512);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      pairs <= '0;
      window <= '0;
      slot <= '0;
      first_pair <= '0;
      final_fold <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= FIRST;
            pairs <= 11'd1024;
            final_fold <= 1'b0;
            slot <= 4'b0001;
            first_pair <= '0;
          end
        end
        FIRST: begin
          slot <= {2'b00, slot[0], slot[1]};
          if (first_read) begin
            first_pair <= first_pair + 1'b1;
          end
          if (land_last) begin
            state <= BEAT;
          end
        end
        WAIT: begin
          if (accept) begin
            state <= FOLD;
            pairs <= fold_pairs;
            final_fold <= fold_pairs == 11'd1;
            window <= '0;
            slot <= 4'b0001;
          end
        end
        FOLD: begin
          slot <= {slot[2:0], slot[3]};
          if (slot[3]) begin
            window <= next_window;
          end
          // The final fold's last write lands here, and its beat comes from the held registers, so the
          // data store is free even while the result port cannot yet take that beat.
          if (land_last) begin
            state <= BEAT;
            done <= final_fold;
          end
        end
        BEAT: begin
          if (beat_taken) begin
            state <= final_fold ? IDLE : WAIT;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ROUND 1 READ TAGS
  logic [C2_STAGE:1] first_valid_d;
  logic [C2_STAGE:1] first_zero_d;
  logic [C2_STAGE:1] first_last_d;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid_d <= '0;
      first_zero_d <= '0;
      first_last_d <= '0;
    end else begin
      first_valid_d <= {first_valid_d[C2_STAGE-1:1], first_read & (first_pair != 10'd512)};
      first_zero_d <= {first_zero_d[C2_STAGE-1:1], first_pair == '0};
      first_last_d <= {first_last_d[C2_STAGE-1:1], first_pair == 10'd511};
    end
  end

  // STORE READS
  // T pairs come from the data store, A pairs from the weight store, even entries in banks 0 and 2
  logic       data_read;
  logic       weight_read;
  logic [8:0] pair_read;

  assign data_read = first_read | ((state == FOLD) & slot[0] & plan_read);
  assign weight_read = first_read | ((state == FOLD) & slot[1] & plan_read);
  // round 1 ends by reading pair 512, which wraps to pair 0 of the first fold
  assign pair_read = (state == FIRST) ? first_pair[8:0] : read_pair;

  // PAIR REGISTERS
  // Read data is held by the store until the next read of that bank, so the pair registers load every cycle
  // from the banks of the latest read whose data has arrived.
  logic       pair_clk;
  logic [2:0] data_parity_d;
  logic [2:0] data_read_d;
  logic [2:0] weight_parity_d;
  logic [2:0] weight_read_d;
  logic       data_parity;
  logic       weight_parity;
  logic       data_select;
  logic       weight_select;
  logic [127:0] t0;
  logic [127:0] t1;
  logic [127:0] a0;
  logic [127:0] a1;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_read_d <= '0;
      weight_read_d <= '0;
      data_parity_d <= '0;
      weight_parity_d <= '0;
      data_parity <= 1'b0;
      weight_parity <= 1'b0;
    end else begin
      data_read_d <= {data_read_d[1:0], data_read};
      weight_read_d <= {weight_read_d[1:0], weight_read};
      data_parity_d <= {data_parity_d[1:0], pair_read[0]};
      weight_parity_d <= {weight_parity_d[1:0], pair_read[0]};
      data_parity <= data_select;
      weight_parity <= weight_select;
    end
  end

  assign data_select = data_read_d[2] ? data_parity_d[2] : data_parity;
  assign weight_select = weight_read_d[2] ? weight_parity_d[2] : weight_parity;

  rsu_clock_gate pair_gate (
    .clk(clk),
    .enable(state != IDLE),
    .test_enable(scan_en),
    .gclk(pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    t0 <= data_rdata[{data_select, 1'b0}];
    t1 <= data_rdata[{data_select, 1'b1}];
    a0 <= weight_rdata[{weight_select, 1'b0}];
    a1 <= weight_rdata[{weight_select, 1'b1}];
  end

  // CHALLENGE
  logic         rho_clk;
  logic [127:0] rho;

  rsu_clock_gate rho_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gclk(rho_clk)
  );

  always_ff @(posedge rho_clk) begin
    rho <= ch_data;
  end

  // MULTIPLIER ISSUE
  logic         issue_fold_t;
  logic         issue_fold_a;
  logic         issue_poly;
  logic         issue_c0;
  logic         issue_c2;
  logic         issue;
  logic [127:0] operand_a;
  logic [127:0] operand_b;
  logic [127:0] held_t;
  logic [127:0] held_a;
  logic [127:0] product;
  logic         product_valid;

  assign issue_fold_t = (state == FOLD) & slot[0] & plan_fold;
  assign issue_fold_a = (state == FOLD) & slot[1] & plan_fold;
  assign issue_poly = (state == FOLD) & slot[2] & plan_poly;
  assign issue_c0 = (state == FIRST) & first_valid_d[C0_STAGE];
  assign issue_c2 = (state == FIRST) & first_valid_d[C2_STAGE];
  assign issue = issue_fold_t | issue_fold_a | issue_poly | issue_c0 | issue_c2;

  always_comb begin
    if (issue_fold_t | issue_c2) begin
      operand_a = t0 ^ t1;
    end else if (issue_fold_a) begin
      operand_a = a0 ^ a1;
    end else if (issue_poly) begin
      operand_a = held_t;
    end else begin
      operand_a = t0;
    end
    if (issue_fold_t | issue_fold_a) begin
      operand_b = rho;
    end else if (issue_poly) begin
      operand_b = held_a;
    end else if (issue_c2) begin
      operand_b = a0 ^ a1;
    end else begin
      operand_b = a0;
    end
  end

  rsu_gf128_mul multiplier (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(issue),
    .a(operand_a),
    .b(operand_b),
    .out_valid(product_valid),
    .p(product)
  );

  // PRODUCT TAGS
  // first marks the product that starts its sum, last the product that ends the round
  kind_t      tag_kind [3];
  logic [2:0] tag_first;
  logic [2:0] tag_last;
  logic [9:0] tag_index [3];
  kind_t      issue_kind;
  logic       issue_first;
  logic       issue_last;

  always_comb begin
    if (issue_fold_t) begin
      issue_kind = FOLD_T;
    end else if (issue_fold_a) begin
      issue_kind = FOLD_A;
    end else if (issue_poly) begin
      issue_kind = window[0] ? POLY_C0 : POLY_C2;
    end else if (issue_c0) begin
      issue_kind = POLY_C0;
    end else begin
      issue_kind = POLY_C2;
    end
  end

  assign issue_first = (state == FIRST) ? first_zero_d[issue_c0 ? C0_STAGE : C2_STAGE] : plan_first;
  assign issue_last = (issue_c2 & first_last_d[C2_STAGE]) | (issue_fold_a & final_fold) | (issue_poly & plan_end);

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_first <= '0;
      tag_last <= '0;
      for (int s = 0; s < 3; s++) begin
        tag_kind[s] <= FOLD_T;
        tag_index[s] <= '0;
      end
    end else begin
      tag_kind[0] <= issue_kind;
      tag_first[0] <= issue_first;
      tag_last[0] <= issue & issue_last;
      tag_index[0] <= window;
      for (int s = 1; s < 3; s++) begin
        tag_kind[s] <= tag_kind[s-1];
        tag_first[s] <= tag_first[s-1];
        tag_last[s] <= tag_last[s-1];
        tag_index[s] <= tag_index[s-1];
      end
    end
  end

  // PRODUCT LANDING
  // The folded values T' = T0 + rho (T0 + T1) and A' = A0 + rho (A0 + A1) are written back at index j.
  // held_t and held_a keep T'[2m] and A'[2m], then the sums with T'[2m+1] and A'[2m+1] for the c2 product.
  logic         land_t;
  logic         land_a;
  logic         land_c0;
  logic         land_c2;
  logic [9:0]   land_index;
  logic [127:0] folded_t;
  logic [127:0] folded_a;

  assign land_t = product_valid & (tag_kind[2] == FOLD_T);
  assign land_a = product_valid & (tag_kind[2] == FOLD_A);
  assign land_c0 = product_valid & (tag_kind[2] == POLY_C0);
  assign land_c2 = product_valid & (tag_kind[2] == POLY_C2);
  assign land_last = product_valid & tag_last[2];
  assign land_index = tag_index[2];
  assign folded_t = t0 ^ product;
  assign folded_a = a0 ^ product;

  // RESULT REGISTERS
  logic         held_t_clk;
  logic         held_a_clk;
  logic         c0_clk;
  logic         c2_clk;
  logic [127:0] c0;
  logic [127:0] c2;

  rsu_clock_gate held_t_gate (
    .clk(clk),
    .enable(land_t),
    .test_enable(scan_en),
    .gclk(held_t_clk)
  );

  rsu_clock_gate held_a_gate (
    .clk(clk),
    .enable(land_a),
    .test_enable(scan_en),
    .gclk(held_a_clk)
  );

  rsu_clock_gate c0_gate (
    .clk(clk),
    .enable(land_c0),
    .test_enable(scan_en),
    .gclk(c0_clk)
  );

  rsu_clock_gate c2_gate (
    .clk(clk),
    .enable(land_c2),
    .test_enable(scan_en),
    .gclk(c2_clk)
  );

  always_ff @(posedge held_t_clk) begin
    held_t <= (land_index[0] ? held_t : '0) ^ folded_t;
  end

  always_ff @(posedge held_a_clk) begin
    held_a <= (land_index[0] ? held_a : '0) ^ folded_a;
  end

  always_ff @(posedge c0_clk) begin
    c0 <= (tag_first[2] ? '0 : c0) ^ product;
  end

  always_ff @(posedge c2_clk) begin
    c2 <= (tag_first[2] ? '0 : c2) ^ product;
  end

  // BEAT
  // The final fold leaves T[0] and A[0] in the held registers.
  assign beat_last = final_fold;
  assign beat_data = final_fold ? {held_a, held_t} : {c2, c0};

  // STORE PORTS
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      data_we[b] = land_t & (land_index[1:0] == b[1:0]);
      data_ce[b] = data_we[b] | (data_read & (b[1] == pair_read[0]));
      data_addr[b] = data_we[b] ? land_index[9:2] : pair_read[8:1];
      data_wdata[b] = folded_t;
      weight_we[b] = land_a & (land_index[1:0] == b[1:0]);
      weight_ce[b] = weight_we[b] | (weight_read & (b[1] == pair_read[0]));
      weight_addr[b] = weight_we[b] ? land_index[9:2] : pair_read[8:1];
      weight_wdata[b] = folded_a;
    end
  end

endmodule
