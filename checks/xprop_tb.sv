`timescale 1ns/1ps
module xprop_tb;

  localparam int RESET_NS = 32;         // minimum length of each reset
  localparam int CHECKED_CYCLES = 400;  // clk cycles checked after the release
  localparam int ACK_WAIT = 64;         // reg_clk cycles

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  always #0.5 clk = ~clk;
  always #2 reg_clk = ~reg_clk;

  // PORTS
  // Control inputs idle, data inputs unknown.
  logic         col_valid = 1'b0;
  logic         col_last = 1'b0;
  logic [255:0] col_data = 'x;
  logic         chal_valid = 1'b0;
  logic [127:0] chal_data = 'x;
  logic         res_ready = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [5:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = 'x;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 'x;
  wire          col_ready;
  wire          chal_ready;
  wire          res_valid;
  wire          res_last;
  wire  [255:0] res_data;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [7:0]   scan_out;

  rsu dut (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
    .col_valid(col_valid),
    .col_last(col_last),
    .col_data(col_data),
    .col_ready(col_ready),
    .chal_valid(chal_valid),
    .chal_data(chal_data),
    .chal_ready(chal_ready),
    .res_ready(res_ready),
    .res_valid(res_valid),
    .res_last(res_last),
    .res_data(res_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RESET RELEASE
  logic released = 1'b0;

  initial begin
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    released = 1'b1;
  end

  // REGISTER READS
  // Reads of ID and STATUS drive reg_ack through a full handshake inside the checked window.
  task automatic read_register(input logic [5:0] address);
    int waited;
    @(negedge reg_clk);
    reg_addr = address;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_WAIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      $display("xprop: note: no acknowledge for a read of 0x%02h", address);
    end
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_WAIT) begin
      @(negedge reg_clk);
      waited++;
    end
  endtask

  initial begin
    wait (released);
    repeat (10) @(negedge reg_clk);
    read_register(6'h00);
    read_register(6'h08);
  end

  // CHECK
  // Sampled at each falling edge of clk, half a period away from the registers' edges.
  int unknown_cycles = 0;

  initial begin
    wait (released);
    for (int cycle = 0; cycle < CHECKED_CYCLES; cycle++) begin
      @(negedge clk);
      if ($isunknown({col_ready, chal_ready, res_valid, res_last, reg_ack, scan_out})) begin
        unknown_cycles++;
        if (unknown_cycles <= 8) begin
          $display("xprop: at %0.1f ns: col_ready %b chal_ready %b res_valid %b res_last %b reg_ack %b scan_out %b",
                   $realtime, col_ready, chal_ready, res_valid, res_last, reg_ack, scan_out);
        end
      end
    end
    $display("xprop: %0d clk cycles checked after a %0d ns reset, %0d with an unknown control output",
             CHECKED_CYCLES, RESET_NS, unknown_cycles);
    if (unknown_cycles != 0) begin
      $error("xprop: control outputs unknown after reset");
    end else begin
      $display("xprop: control outputs known in every cycle");
    end
    $finish;
  end

endmodule
