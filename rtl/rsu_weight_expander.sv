// Weight expander that builds W and E by in-place doubling on one GF(2^128) multiplier.
module rsu_weight_expander
  import rsu_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               start_w,
  output logic               done_w,
  input  logic               start_e,
  output logic               done_e,
  input  logic               ch_valid,
  input  logic [127:0]       ch_data,
  output logic               ch_ready,
  output logic [3:0]         weight_ce,
  output logic [3:0]         weight_we,
  output logic [3:0][7:0]    weight_addr,
  output logic [3:0][127:0]  weight_wdata,
  input  logic [3:0][127:0]  weight_rdata,
  output logic [2:0]         acc_rd_pair,
  input  logic [255:0]       acc_rd_data,
  output logic               acc_wr_en,
  output logic [3:0]         acc_wr_row,
  output logic [127:0]       acc_wr_data
);

  // Product n of round k reads entry j and writes j (first write) and j + 2^k (second write).
  // Stage s is s cycles after the read request, with read data at RD_LATENCY and the multiplier input one later.
  localparam int LOAD_STAGE = RD_LATENCY;
  localparam int MUL_STAGE = RD_LATENCY + 1;
  localparam int FIRST_STAGE = MUL_STAGE + 3;
  localparam int SECOND_STAGE = FIRST_STAGE + 2;

  function automatic logic [9:0] round_mask(input logic [3:0] k);
    return 10'((11'd1 << k) - 11'd1);
  endfunction

  function automatic logic [9:0] round_bit(input logic [3:0] k);
    return 10'(11'd1 << k);
  endfunction

  // UNIT STATE
  logic       busy;
  logic       build_e;
  logic [3:0] last_round;      // r_9 or b_3
  logic       issuing;
  logic [3:0] round;
  logic [9:0] index;
  logic [9:0] mask;            // 2^k - 1 of the issuing round
  logic [3:0] prev_round;
  logic [9:0] prev_mask;
  logic       finish;

  // CHALLENGES
  // Rounds alternate between two challenge registers, so r_(k+1) can wait while round k runs.
  logic [3:0]   fill_round;
  logic [1:0]   challenge_full;
  logic [127:0] challenge [2];
  logic         accept;
  logic [1:0]   challenge_load;
  logic [1:0]   challenge_free;

  assign last_round = build_e ? 4'd3 : 4'd9;
  assign ch_ready = busy & (fill_round <= last_round) & ~challenge_full[fill_round[0]];
  assign accept = ch_valid & ch_ready;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      challenge_load[q] = accept & (fill_round[0] == q[0]);
    end
  end

  for (genvar q = 0; q < 2; q++) begin : g_challenge
    logic         challenge_clk;
    logic [127:0] value;

    rsu_clock_gate challenge_gate (
      .clk(clk),
      .enable(challenge_load[q]),
      .test_enable(scan_en),
      .gclk(challenge_clk)
    );

    always_ff @(posedge challenge_clk) begin
      value <= ch_data;
    end

    assign challenge[q] = value;
  end

  // PIPELINE TAGS
  logic [MUL_STAGE:1]    valid_d;
  logic                  first_valid;
  logic [1:0]            held_valid;              // product held one and two cycles
  logic                  second_valid;
  logic [4:0]            read_tag [LOAD_STAGE];   // {round 0, j[3:0]}
  logic [1:0]            round_tag [MUL_STAGE];   // {round parity, last of round}
  logic [1:0]            second_bank_d [2];

  // write pointers: products reach the write stages in issue order
  logic [3:0] first_round;
  logic [9:0] first_index;
  logic [3:0] second_round;
  logic [9:0] second_index;
  logic [9:0] second_entry;

  assign second_entry = second_index | round_bit(second_round);
  assign second_valid = held_valid[1];

  // ISSUE CHECKS
  // The entry read by (k, j) was last written by product (k-1, j mod 2^(k-1)).
  logic [3:0] done_round;
  logic [9:0] done_index;
  logic       written;
  logic [1:0] new_second_bank;
  logic       bank_free;
  logic       issue;
  logic       round_end;

  assign done_round = build_e ? first_round : second_round;
  assign done_index = build_e ? first_index : second_index;
  assign written = (round == '0) | (done_round == round) | ((done_round == prev_round) & (done_index > (index & prev_mask)));
  assign new_second_bank = index[1:0] | {round == 4'd1, round == 4'd0};
  assign round_end = index == mask;

  always_comb begin
    if (build_e) begin
      bank_free = ~valid_d[2];
    end else begin
      bank_free = 1'b1;
      if (round != '0) begin
        if (first_valid & (first_index[1:0] == index[1:0])) begin
          bank_free = 1'b0;
        end
        if (second_valid & (second_entry[1:0] == index[1:0])) begin
          bank_free = 1'b0;
        end
      end
      if (valid_d[2] & (second_bank_d[1] == index[1:0])) begin
        bank_free = 1'b0;
      end
    end
  end

  assign issue = issuing & challenge_full[round[0]] & written & bank_free;

  // ROUND SEQUENCE
  logic first_last;
  logic second_last;

  assign first_last = first_index == round_mask(first_round);
  assign second_last = second_index == round_mask(second_round);
  assign finish = second_valid & (second_round == last_round) & second_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      build_e <= 1'b0;
      issuing <= 1'b0;
      round <= '0;
      index <= '0;
      mask <= '0;
      prev_round <= '0;
      prev_mask <= '0;
      fill_round <= '0;
      challenge_full <= '0;
      first_round <= '0;
      first_index <= '0;
      second_round <= '0;
      second_index <= '0;
    end else if (start_w | start_e) begin
      busy <= 1'b1;
      build_e <= start_e;
      issuing <= 1'b1;
      round <= '0;
      index <= '0;
      mask <= '0;
      prev_round <= '0;
      prev_mask <= '0;
      fill_round <= '0;
      challenge_full <= '0;
      first_round <= '0;
      first_index <= '0;
      second_round <= '0;
      second_index <= '0;
    end else begin
      if (finish) begin
        busy <= 1'b0;
      end
      if (accept) begin
        fill_round <= fill_round + 1'b1;
      end
      challenge_full <= (challenge_full & ~challenge_free) | challenge_load;
      if (issue) begin
        if (round_end) begin
          index <= '0;
          round <= round + 1'b1;
          mask <= {mask[8:0], 1'b1};
          prev_round <= round;
          prev_mask <= mask;
          if (round == last_round) begin
            issuing <= 1'b0;
          end
        end else begin
          index <= index + 1'b1;
        end
      end
      if (first_valid) begin
        if (first_last) begin
          first_index <= '0;
          first_round <= first_round + 1'b1;
        end else begin
          first_index <= first_index + 1'b1;
        end
      end
      if (second_valid) begin
        if (second_last) begin
          second_index <= '0;
          second_round <= second_round + 1'b1;
        end else begin
          second_index <= second_index + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_d <= '0;
      held_valid <= '0;
      for (int s = 0; s < LOAD_STAGE; s++) begin
        read_tag[s] <= '0;
      end
      for (int s = 0; s < MUL_STAGE; s++) begin
        round_tag[s] <= '0;
      end
      second_bank_d[0] <= '0;
      second_bank_d[1] <= '0;
    end else begin
      valid_d <= {valid_d[MUL_STAGE-1:1], issue};
      held_valid <= {held_valid[0], first_valid};
      read_tag[0] <= {round == '0, index[3:0]};
      for (int s = 1; s < LOAD_STAGE; s++) begin
        read_tag[s] <= read_tag[s-1];
      end
      round_tag[0] <= {round[0], round_end};
      for (int s = 1; s < MUL_STAGE; s++) begin
        round_tag[s] <= round_tag[s-1];
      end
      second_bank_d[0] <= new_second_bank;
      second_bank_d[1] <= second_bank_d[0];
    end
  end

  // a challenge register is free once the last product of its round has entered the multiplier
  always_comb begin
    for (int q = 0; q < 2; q++) begin
      challenge_free[q] = valid_d[MUL_STAGE] & round_tag[MUL_STAGE-1][0] & (round_tag[MUL_STAGE-1][1] == q[0]);
    end
  end

  // DATAPATH
  logic         data_clk;
  logic [4:0]   load_tag;
  logic [127:0] operand;
  logic [127:0] entry_d [MUL_STAGE:FIRST_STAGE];
  logic [127:0] product_d [FIRST_STAGE+1:SECOND_STAGE];
  logic [127:0] product;
  logic [127:0] first_word;

  rsu_clock_gate data_gate (
    .clk(clk),
    .enable(busy),
    .test_enable(scan_en),
    .gclk(data_clk)
  );

  assign load_tag = read_tag[LOAD_STAGE-1];
  assign acc_rd_pair = load_tag[3:1];

  // round 0 multiplies the constant 1, so it reads nothing
  always_comb begin
    if (load_tag[4]) begin
      operand = 128'd1;
    end else if (build_e) begin
      operand = load_tag[0] ? acc_rd_data[255:128] : acc_rd_data[127:0];
    end else begin
      operand = weight_rdata[load_tag[1:0]];
    end
  end

  always_ff @(posedge data_clk) begin
    entry_d[MUL_STAGE] <= operand;
    for (int s = MUL_STAGE + 1; s <= FIRST_STAGE; s++) begin
      entry_d[s] <= entry_d[s-1];
    end
    product_d[FIRST_STAGE+1] <= product;
    for (int s = FIRST_STAGE + 2; s <= SECOND_STAGE; s++) begin
      product_d[s] <= product_d[s-1];
    end
  end

  rsu_gf128_mul multiplier (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(valid_d[MUL_STAGE]),
    .a(entry_d[MUL_STAGE]),
    .b(challenge[round_tag[MUL_STAGE-1][1]]),
    .out_valid(first_valid),
    .p(product)
  );

  // first write W[j] + W[j] r_k, second write W[j] r_k
  assign first_word = entry_d[FIRST_STAGE] ^ product;

  // STORE AND ACCUMULATOR WRITES
  // The bank checks keep a read apart from both writes, so only the writes steer the address.
  logic [3:0] read_en;
  logic [3:0] first_en;
  logic [3:0] second_en;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_en[b] = issue & (round != '0) & (index[1:0] == b[1:0]);
      first_en[b] = first_valid & (first_index[1:0] == b[1:0]);
      second_en[b] = second_valid & (second_entry[1:0] == b[1:0]);
      weight_ce[b] = ~build_e & (read_en[b] | first_en[b] | second_en[b]);
      weight_we[b] = ~build_e & (first_en[b] | second_en[b]);
      if (first_en[b]) begin
        weight_addr[b] = first_index[9:2];
      end else if (second_en[b]) begin
        weight_addr[b] = second_entry[9:2];
      end else begin
        weight_addr[b] = index[9:2];
      end
      weight_wdata[b] = first_en[b] ? first_word : product_d[SECOND_STAGE];
    end
  end

  assign acc_wr_en = build_e & (first_valid | second_valid);
  assign acc_wr_row = first_valid ? first_index[3:0] : second_entry[3:0];
  assign acc_wr_data = first_valid ? first_word : product_d[SECOND_STAGE];

  // COMPLETION
  assign done_w = finish & ~build_e;
  assign done_e = finish & build_e;

endmodule
