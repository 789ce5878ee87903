// Subfield multiply array that accumulates the GF(2^8) tensor and turns W into A in the batching pass.
module rsu_subfield_array
  import rsu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 start_tensor,
  output logic                 done_tensor,
  input  logic                 start_batch,
  output logic                 done_batch,
  input  logic [2:0]           acc_rd_pair,
  output logic [255:0]         acc_rd_data,
  input  logic                 acc_wr_en,
  input  logic [3:0]           acc_wr_row,
  input  logic [127:0]         acc_wr_data,
  output logic [3:0]           data_ce,
  output logic [3:0][7:0]      data_addr,
  input  logic [3:0][127:0]    data_rdata,
  output logic [3:0]           weight_ce,
  output logic [3:0]           weight_we,
  output logic [3:0][7:0]      weight_addr,
  output logic [3:0][127:0]    weight_wdata,
  input  logic [3:0][127:0]    weight_rdata
);

  localparam int PHASE_BITS = $clog2(PHASES);
  localparam int MUX_STAGE = RD_LATENCY;          // bank mux register loads
  localparam int SELECT_STAGE = RD_LATENCY + 1;   // distribution registers load
  localparam int PRODUCT_STAGE = RD_LATENCY + 2;  // products valid
  localparam int WRITE_STAGE = PRODUCT_STAGE + PHASES;
  localparam logic [PHASE_BITS-1:0] LAST_PHASE = PHASE_BITS'(PHASES - 1);
  localparam logic [PHASE_BITS-1:0] SELECT_LAG = PHASE_BITS'(SELECT_STAGE - 1);
  localparam logic [PHASE_BITS-1:0] PRODUCT_LAG = PHASE_BITS'(PRODUCT_STAGE - 1);
  localparam logic [PHASE_BITS-1:0] WRITE_PHASE = PHASE_BITS'(WRITE_STAGE);

  // ROW SEQUENCE
  logic                  running;
  logic                  batch;
  logic                  issuing;
  logic                  clear;
  logic [9:0]            row;
  logic [PHASE_BITS-1:0] phase;
  logic [WRITE_STAGE:1]  valid_d;
  logic [1:0]            bank_d [MUX_STAGE];
  logic                  read_issue;
  logic                  last_issue;

  assign read_issue = issuing & (phase == '0);
  assign last_issue = issuing & (row == 10'd1023) & (phase == LAST_PHASE);

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      batch <= 1'b0;
      issuing <= 1'b0;
      clear <= 1'b0;
      row <= '0;
      phase <= '0;
      valid_d <= '0;
    end else begin
      clear <= start_tensor;
      valid_d <= {valid_d[WRITE_STAGE-1:1], issuing};
      if (start_tensor | start_batch) begin
        running <= 1'b1;
        batch <= start_batch;
        issuing <= 1'b1;
        row <= '0;
        phase <= '0;
      end else begin
        if (done_tensor | done_batch) begin
          running <= 1'b0;
        end
        if (last_issue) begin
          issuing <= 1'b0;
        end
        if (running) begin
          phase <= phase + 1'b1;
        end
        if (issuing & (phase == LAST_PHASE)) begin
          row <= row + 1'b1;
        end
      end
    end
  end

  // bank of the row whose read data is on the bank mux
  always_ff @(posedge clk) begin
    bank_d[0] <= row[1:0];
    for (int s = 1; s < MUX_STAGE; s++) begin
      bank_d[s] <= bank_d[s-1];
    end
  end

  // ROW READS
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      data_ce[b] = read_issue & ~batch & (row[1:0] == b[1:0]);
      data_addr[b] = row[9:2];
    end
  end

  // OPERAND CLOCK
  logic operand_clk;

  rsu_clock_gate operand_gate (
    .clk(clk),
    .enable(running),
    .test_enable(scan_en),
    .gclk(operand_clk)
  );

  // BANK MUX REGISTERS
  logic [127:0] row_q;
  logic [127:0] weight_q;

  always_ff @(posedge operand_clk) begin
    row_q <= data_rdata[bank_d[MUX_STAGE-1]];
    weight_q <= weight_rdata[bank_d[MUX_STAGE-1]];
  end

  // ARRAY CONTROL REGISTERS
  // Each cell selects byte PHASES*g + select, where the select lags the issue phase by SELECT_STAGE.
  logic [PHASE_BITS-1:0] select_q;
  logic [PHASES-1:0]     accumulate_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      accumulate_q <= '0;
    end else begin
      for (int p = 0; p < PHASES; p++) begin
        accumulate_q[p] <= valid_d[PRODUCT_STAGE-1] & ~batch & (phase - PRODUCT_LAG == p[PHASE_BITS-1:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    select_q <= phase - SELECT_LAG;
  end

  // ACCUMULATOR WRITE BUS
  // The tensor pass starts with one cycle that writes zero to every row.
  logic [15:0]  write_select;
  logic [127:0] write_data;

  assign write_data = clear ? '0 : acc_wr_data;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      write_select[i] = clear | (acc_wr_en & (acc_wr_row == i[3:0]));
    end
  end

  // ROWS
  logic [127:0]        acc_row [16];
  logic [8*GROUPS-1:0] products [16];

  for (genvar i = 0; i < 16; i++) begin : g_row
    rsu_subfield_row array_row (
      .clk(clk),
      .operand_clk(operand_clk),
      .scan_en(scan_en),
      .weight_byte(weight_q[8*i +: 8]),
      .row_data(row_q),
      .phase(select_q),
      .batch(batch),
      .accumulate(accumulate_q),
      .write_select(write_select[i]),
      .write_data(write_data),
      .acc_row(acc_row[i]),
      .products(products[i])
    );
  end

  // ACCUMULATOR READ PORT
  assign acc_rd_data = {acc_row[{acc_rd_pair, 1'b1}], acc_row[{acc_rd_pair, 1'b0}]};

  // BATCHING XOR TREES
  // tree_q[k] holds the bytes of phase PHASES-1-k when A[v] is complete
  logic [8*GROUPS-1:0] tree;
  logic [8*GROUPS-1:0] tree_q [PHASES];
  logic [127:0]        batch_word;

  always_comb begin
    tree = '0;
    for (int i = 0; i < 16; i++) begin
      tree = tree ^ products[i];
    end
  end

  always_ff @(posedge operand_clk) begin
    tree_q[0] <= tree;
    for (int k = 1; k < PHASES; k++) begin
      tree_q[k] <= tree_q[k-1];
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int p = 0; p < PHASES; p++) begin
        batch_word[8*(PHASES*g+p) +: 8] = tree_q[PHASES-1-p][8*g +: 8];
      end
    end
  end

  // A[v] WRITES
  // A row is complete PHASES cycles after its first product, in a cycle with no row read.
  logic       batch_write;
  logic [9:0] write_row;

  assign batch_write = batch & valid_d[WRITE_STAGE] & (phase == WRITE_PHASE);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_row <= '0;
    end else if (start_batch) begin
      write_row <= '0;
    end else if (batch_write) begin
      write_row <= write_row + 1'b1;
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      weight_we[b] = batch_write & (write_row[1:0] == b[1:0]);
      weight_ce[b] = weight_we[b] | (read_issue & (row[1:0] == b[1:0]));
      weight_addr[b] = batch_write ? write_row[9:2] : row[9:2];
      weight_wdata[b] = batch_word;
    end
  end

  // COMPLETION
  assign done_tensor = ~batch & valid_d[PRODUCT_STAGE+1] & ~valid_d[PRODUCT_STAGE];
  assign done_batch = batch_write & (write_row == 10'd1023);

endmodule
