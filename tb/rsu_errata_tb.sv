// Erratum run of the framing error on column beats that wait in the ingress buffer.
module rsu_errata_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int BEATS = 512;
  localparam int MISFRAMED_BEAT = 256;     // taken with beat 257 after the held chunk's final fold
  localparam int CHUNKS = 4;               // chunk 0 holds the store, chunks 1 to 3 each give one event
  localparam int WATCHDOG_CYCLES = 150000;
  localparam int HANDSHAKE_LIMIT = 100;    // reg_clk cycles for one handshake phase
  localparam real CLK_NS = 1.0;
  localparam real REG_HALF_NS = 2.0;
  localparam real COPY_NS = 24.0;          // age of a register copy when reg_ack rises
  localparam real SETTLE_NS = 40.0;        // from a write's reg_ack to a read that must show its effect
  localparam real WATCH_NS = 300.0;        // reads after a transfer go on this long
  localparam real RECLEAR_NS = 400.0;      // a later clear ends each event
  localparam real PAST_BOUND_NS = 48.0;    // about three reads past the bound

  // STATEMENTS BY REVISION
  // Revision 0x01 is held to its erratum and 0x02 to the column stream's 8-cycle statement. Both give
  // the error bound and the clear bound in clk cycles after the misframed beat's transfer.
  localparam int ERRATUM_SET_CYCLES = 128;
  localparam int ERRATUM_CLEAR_CYCLES = 128;
  localparam real ERRATUM_MISS_NS = 115.0; // a clear requested up to this long after the transfer is missed
  localparam int STATED_SET_CYCLES = 8;
  localparam int STATED_CLEAR_CYCLES = 8;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  // PORTS
  logic         col_valid = 1'b0;
  logic         col_last = 1'b0;
  logic [255:0] col_data = '0;
  wire          col_ready;
  logic         chal_valid = 1'b0;
  logic [127:0] chal_data = '0;
  wire          chal_ready;
  logic         res_ready = 1'b0;
  wire          res_valid;
  wire          res_last;
  wire  [255:0] res_data;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [5:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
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

  initial begin
    forever begin
      #(CLK_NS / 2.0);
      clk = ~clk;
    end
  end

  // reg_clk edges fall 0.8 ns after those of clk, as in the locked testbench
  initial begin
    #1.3;
    forever begin
      reg_clk = 1'b1;
      #(REG_HALF_NS);
      reg_clk = 1'b0;
      #(REG_HALF_NS);
    end
  end

  // ERRORS
  int errors = 0;
  longint cycle = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
  endfunction

  function automatic void note(input string message);
    $display("NOTE %s", message);
  endfunction

  // CORE DOMAIN TRAFFIC
  // Columns, challenges and results are offered and taken every cycle, so that each chunk's misframed beat
  // waits as long as the schedule allows. Handshakes are sampled between edges and acted on at the next edge.
  bit traffic_on = 0;
  int col_next = 0;
  int chunks_ended = 0;
  bit col_take = 0;
  bit chal_take = 0;
  bit res_take = 0;
  bit transferred [CHUNKS];
  real transfer_at [CHUNKS];
  longint transfer_cycle [CHUNKS];
  longint absorbed_cycle [CHUNKS];         // beat 255 taken
  longint follow_cycle [CHUNKS];           // beat 257 taken
  longint final_cycle [CHUNKS];            // final result beat taken

  function automatic bit column_last(input int g);
    int b;
    b = g % BEATS;
    return (b == BEATS - 1) || (b == MISFRAMED_BEAT && g >= BEATS);
  endfunction

  always @(negedge clk) begin
    col_take = col_valid && col_ready === 1'b1;
    chal_take = chal_valid && chal_ready === 1'b1;
    res_take = res_ready && res_valid === 1'b1;
  end

  always @(posedge clk) begin
    int c;
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: %0d chunks ended and %0d column beats taken after %0d cycles", chunks_ended, col_next, cycle));
      $display("BENCH FAIL");
      $finish;
    end

    if (col_take) begin
      c = col_next / BEATS;
      if (col_next % BEATS == MISFRAMED_BEAT - 1) absorbed_cycle[c] = cycle;
      if (col_next % BEATS == MISFRAMED_BEAT + 1) follow_cycle[c] = cycle;
      if (col_next % BEATS == MISFRAMED_BEAT && c > 0) begin
        transferred[c] = 1;
        transfer_at[c] = $realtime;
        transfer_cycle[c] = cycle;
      end
      col_next++;
    end
    if (res_take && res_last === 1'b1) begin
      if (chunks_ended < CHUNKS) final_cycle[chunks_ended] = cycle;
      chunks_ended++;
    end

    if (col_take || !col_valid) begin
      col_valid <= traffic_on && col_next < CHUNKS * BEATS;
      col_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      col_last <= column_last(col_next);
    end
    if (chal_take || !chal_valid) begin
      chal_valid <= traffic_on;
      chal_data <= {$urandom, $urandom, $urandom, $urandom};
    end
    res_ready <= traffic_on;
  end

  // REGISTER HOST
  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CONTROL = 6'h04;
  localparam logic [5:0] ADDR_STATUS = 6'h08;

  // reg_ack is sampled at the falling edge of reg_clk, so it rose half a period earlier
  task automatic reg_access(input bit write, input logic [5:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output real ack_rise);
    int edges;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    edges = 0;
    do begin
      @(negedge reg_clk);
      edges++;
    end while (reg_ack !== 1'b1 && edges < HANDSHAKE_LIMIT);
    if (reg_ack !== 1'b1) fail($sformatf("no reg_ack for an access to %h (write %b)", addr, write));
    ack_rise = $realtime - REG_HALF_NS;
    rdata = reg_rdata;
    reg_req = 1'b0;
    edges = 0;
    do begin
      @(negedge reg_clk);
      edges++;
    end while (reg_ack !== 1'b0 && edges < HANDSHAKE_LIMIT);
    if (reg_ack !== 1'b0) fail("reg_ack did not fall after reg_req fell");
  endtask

  task automatic read_status(output bit error_bit, output real ack_rise);
    logic [31:0] value;
    reg_access(1'b0, ADDR_STATUS, 32'd0, value, ack_rise);
    if ($isunknown(value) || value[31:3] !== 29'd0) fail($sformatf("STATUS reads %h", value));
    error_bit = value[1] === 1'b1;
  endtask

  task automatic write_control(input logic [31:0] value, output real ack_rise);
    logic [31:0] unused;
    reg_access(1'b1, ADDR_CONTROL, value, unused, ack_rise);
  endtask

  task automatic wait_until(input real at);
    if (at > $realtime) #(at - $realtime);
  endtask

  task automatic wait_transfer(input int c);
    while (!transferred[c]) @(negedge clk);
  endtask

  // RESETS
  // Both pins low from time 0, then released half a cycle from the edges of their own clocks.
  task automatic power_up(input real length_ns);
    #(length_ns);
    @(negedge clk);
    rst_core_n = 1'b1;
    @(negedge reg_clk);
    rst_reg_n = 1'b1;
    repeat (8) @(negedge reg_clk);
  endtask

  // JUDGEMENT
  int revision = 0;
  int statement = 0;
  real set_bound_ns;
  real clear_bound_ns;
  real miss_ns;

  function automatic void take_statement(input int expected);
    statement = (expected > 0) ? expected : revision;
    case (statement)
      1: begin
        set_bound_ns = ERRATUM_SET_CYCLES * CLK_NS;
        clear_bound_ns = ERRATUM_CLEAR_CYCLES * CLK_NS;
        miss_ns = ERRATUM_MISS_NS;
        note($sformatf("revision 0x01 held to its erratum: framing_error within %0d clk cycles of the transfer, a clear requested up to %0.0f ns after it is missed, one requested %0d cycles or more after it clears",
                       ERRATUM_SET_CYCLES, ERRATUM_MISS_NS, ERRATUM_CLEAR_CYCLES));
      end
      2: begin
        set_bound_ns = STATED_SET_CYCLES * CLK_NS;
        clear_bound_ns = STATED_CLEAR_CYCLES * CLK_NS;
        miss_ns = -1.0;
        note($sformatf("revision 0x02 held to the column stream: framing_error within %0d clk cycles of the transfer, a clear requested %0d cycles or more after it clears",
                       STATED_SET_CYCLES, STATED_CLEAR_CYCLES));
      end
      default: fail($sformatf("revision 0x%02h has no statement to judge it by", statement));
    endcase
  endfunction

  // Reads from the transfer on: each whose reg_ack rises after the stated bound and the copy age must show
  // the error, and once shown it stays.
  task automatic watch_error(input int c, input real stop_at, output real last_without, output real first_set);
    bit error_bit;
    bit seen;
    real ack_rise;
    last_without = -1.0;
    first_set = -1.0;
    seen = 0;
    while ($realtime < stop_at) begin
      read_status(error_bit, ack_rise);
      if (error_bit) begin
        if (!seen) first_set = ack_rise - transfer_at[c];
        seen = 1;
      end else begin
        last_without = ack_rise - transfer_at[c];
        if (seen) fail($sformatf("chunk %0d: framing_error read 1 and then 0 with no clear", c));
        if (ack_rise >= transfer_at[c] + set_bound_ns + COPY_NS) begin
          fail($sformatf("chunk %0d: STATUS acknowledged %0.1f ns after the misframed beat's transfer shows no framing_error, bound %0.1f ns",
                         c, ack_rise - transfer_at[c], set_bound_ns + COPY_NS));
        end
      end
    end
  endtask

  // Reads after the write's reg_ack: with want 0 every one must read 0. With want 1 those acknowledged
  // after the error bound must read 1, and with want -1 they must keep the first value read.
  task automatic watch_after_clear(input int c, input real write_ack, input int want, output int last_value);
    bit error_bit;
    bit seen;
    real ack_rise;
    int reads;
    int settled;
    seen = 0;
    settled = -1;
    reads = 0;
    wait_until(write_ack + SETTLE_NS);
    while ($realtime < transfer_at[c] + WATCH_NS || reads == 0) begin
      read_status(error_bit, ack_rise);
      reads++;
      if (seen && !error_bit) fail($sformatf("chunk %0d: framing_error read 1 and then 0 with no further clear", c));
      seen = seen || error_bit;
      if (want == 0 && error_bit) begin
        fail($sformatf("chunk %0d: STATUS acknowledged %0.1f ns after the transfer shows framing_error 1 after the clear",
                       c, ack_rise - transfer_at[c]));
      end
      if (ack_rise >= transfer_at[c] + set_bound_ns + COPY_NS) begin
        if (settled == -1) settled = int'(error_bit);
        else if (want != 0 && settled == 0 && error_bit) begin
          fail($sformatf("chunk %0d: framing_error set %0.1f ns after the transfer, past the bound",
                         c, ack_rise - transfer_at[c]));
        end
        if (want == 1 && !error_bit) begin
          fail($sformatf("chunk %0d: STATUS acknowledged %0.1f ns after the transfer shows framing_error 0, but the clear should have been missed",
                         c, ack_rise - transfer_at[c]));
        end
      end
    end
    last_value = int'(error_bit);
  endtask

  // A clear long after the event, then STATUS must read 0 before the next one.
  task automatic clear_and_check(input int c);
    bit error_bit;
    real ack_rise;
    wait_until(transfer_at[c] + RECLEAR_NS);
    write_control(32'h3, ack_rise);
    wait_until(ack_rise + SETTLE_NS);
    read_status(error_bit, ack_rise);
    if (error_bit) fail($sformatf("chunk %0d: framing_error still set after a clear %0.0f ns after the transfer", c, RECLEAR_NS));
  endtask

  // A clear whose reg_req rises offset ns after the transfer, and what STATUS shows after it.
  task automatic clear_in_window(input int c, input real offset);
    real ack_rise;
    int want;
    int seen_value;
    string outcome;
    wait_until(transfer_at[c] + offset);
    write_control(32'h3, ack_rise);
    if (offset >= clear_bound_ns) want = 0;
    else if (offset <= miss_ns) want = 1;
    else want = -1;
    watch_after_clear(c, ack_rise, want, seen_value);
    outcome = (seen_value == 1) ? "framing_error set after the clear was served" : "framing_error cleared";
    note($sformatf("chunk %0d: beat %0d transferred at cycle %0d, clear requested %0.1f ns after it and acknowledged %0.1f ns after it, %s",
                   c, MISFRAMED_BEAT, transfer_cycle[c], offset, ack_rise - transfer_at[c], outcome));
    $display("FIGURE clear_missed_%0d %0d", c, seen_value);
  endtask

  // The misframed beat must have waited: beats 0 to 255 taken while the previous chunk held the data
  // store, then beats 256 and 257 in consecutive cycles after its final beat.
  function automatic void check_wait(input int c);
    if (!(absorbed_cycle[c] < final_cycle[c - 1] && transfer_cycle[c] > final_cycle[c - 1] && follow_cycle[c] == transfer_cycle[c] + 1)) begin
      fail($sformatf("chunk %0d: beat 255 at cycle %0d, final beat of chunk %0d at %0d, beats 256 and 257 at %0d and %0d, not the waiting case",
                     c, absorbed_cycle[c], c - 1, final_cycle[c - 1], transfer_cycle[c], follow_cycle[c]));
    end else begin
      note($sformatf("chunk %0d: beats 0 to 255 taken before the final beat of chunk %0d, beats 256 and 257 taken together %0d cycles after it",
                     c, c - 1, transfer_cycle[c] - final_cycle[c - 1]));
    end
  endfunction

  // RUN
  initial begin : run
    logic [31:0] id;
    real ack_rise;
    real last_without;
    real first_set;
    int expected;
    real clear_offset;
    real late_offset;

    if (!$value$plusargs("expect_revision=%d", expected)) expected = 0;
    if (!$value$plusargs("clear_offset=%f", clear_offset)) clear_offset = STATED_CLEAR_CYCLES * CLK_NS;
    if (!$value$plusargs("late_offset=%f", late_offset)) late_offset = ERRATUM_CLEAR_CYCLES * CLK_NS;
    power_up(40.0);

    // identification
    reg_access(1'b0, ADDR_ID, 32'd0, id, ack_rise);
    revision = int'(id[15:8]);
    note($sformatf("ID reads %h, revision 0x%02h, %0d subfield multipliers", id, revision, id[7:0]));
    if (id[31:16] !== 16'h5253) fail($sformatf("ID tag %h, expected 5253", id[31:16]));
    if (id[7:0] !== 8'd32 && id[7:0] !== 8'd64 && id[7:0] !== 8'd128) fail($sformatf("ID gives %0d subfield multipliers", id[7:0]));
    if (expected > 0 && revision != expected) fail($sformatf("revision 0x%02h read, 0x%02h expected", revision, expected));
    take_statement(expected);
    traffic_on = 1;

    // chunk 1: STATUS read back to back from the transfer
    wait_transfer(1);
    watch_error(1, transfer_at[1] + set_bound_ns + COPY_NS + PAST_BOUND_NS, last_without, first_set);
    if (first_set < 0.0) begin
      fail($sformatf("chunk 1: framing_error not read 1 in the %0.0f ns after the transfer", set_bound_ns + COPY_NS + PAST_BOUND_NS));
    end else begin
      note($sformatf("chunk 1: beat %0d transferred at cycle %0d, last STATUS without framing_error acknowledged %0.1f ns after it, first with it %0.1f ns after it",
                     MISFRAMED_BEAT, transfer_cycle[1], last_without, first_set));
      $display("FIGURE error_seen_ns %0.1f", first_set);
    end
    clear_and_check(1);

    // chunk 2: a clear at the start of the window in which the interface says it must act
    wait_transfer(2);
    clear_in_window(2, clear_offset);
    clear_and_check(2);

    // chunk 3: a clear at the erratum's bound, which every revision must serve
    wait_transfer(3);
    clear_in_window(3, late_offset);

    for (int c = 1; c < CHUNKS; c++) check_wait(c);
    traffic_on = 0;
    note($sformatf("errata: revision 0x%02h judged by the statement of revision 0x%02h, %0d chunks ended, %0d column beats taken in %0d cycles, %0d errors",
                   revision, statement, chunks_ended, col_next, cycle, errors));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
