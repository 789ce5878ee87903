// Ingress run of the column stream while the receiver holds result beats, with every result checked.
module rsu_ingress_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rsu_ref_pkg::*;

  localparam int MAX_CHUNKS = 8;
  localparam int ERROR_PRINTS = 40;
  localparam int ABSORBED = 256;           // beats of the next chunk taken while the data store is held
  localparam int RESULT_GAP = 160;         // beat 256 after the held chunk's final beat is first offered
  localparam int READOUT_GAP = 140;        // col_ready low while the first absorbed block is read out
  localparam int ROUND_OVERHEAD = 14;      // round latency at most 4P + 14
  localparam int HOLD_CYCLES = 1000;       // final beat held in cases 1 and 2
  localparam int LATE_OFFER = 5;           // case 2: chunk 1 first offered this long after the final beat
  localparam int IN_FLIGHT_WAIT = 3000;    // case 4: longest wait for three chunks in flight
  localparam int BEAT_16_HOLD = 3000;      // case 5: result beat 16 of chunk 0 held
  localparam int FOLD_OFFER = 200;         // case 5: chunk 1 first offered this long after chunk 0's rho_10
  // At rho_10's acceptance the two-entry challenge buffer can still hold rho_9 while rho_8's round runs, so the
  // final fold is taken as done 30 + 22 + 18 cycles after it, the round latency bounds of P = 4, 2 and 1.
  localparam int FOLD_WAIT = 70;
  localparam int TRANSFER_EDGES = 4;       // last clk edge after a core reset's fall that can transfer
  localparam int HANDSHAKE_LIMIT = 100;    // reg_clk cycles for one handshake phase
  localparam int CHUNK_BUDGET = 40000;     // watchdog cycles per chunk, holds come on top
  localparam real CLK_NS = 1.0;
  localparam real REG_HALF_NS = 2.0;
  localparam real RESET_NS = 40.0;
  localparam real LONG_RESET_NS = 200.0;   // case 4, long enough for register reads inside it
  localparam real COPY_NS = 24.0;          // age of a register copy when reg_ack rises
  localparam real CORE_LAG_NS = 8.0;       // core field change after the port event
  localparam real SETTLE_NS = 40.0;        // from the last port event to a read that must show it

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
  string label = "setup";

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_PRINTS) $display("ERROR %0.3f ns (cycle %0d) %s: %s", $realtime, cycle, label, message);
    if (errors == ERROR_PRINTS) $display("ERROR further errors are counted, not printed");
  endfunction

  function automatic void note(input string message);
    $display("NOTE %s", message);
  endfunction

  // CHUNK DATA AND EXPECTED RESULTS
  int chunk_count = 0;
  logic [255:0] col_mem [MAX_CHUNKS][COLUMN_BEATS];
  logic [127:0] chal_mem [MAX_CHUNKS][CHALLENGES];
  logic [255:0] exp_mem [MAX_CHUNKS][RESULT_BEATS];
  logic [255:0] model_beats [COLUMN_BEATS];
  logic [127:0] model_challenges [CHALLENGES];
  logic [255:0] model_results [RESULT_BEATS];
  logic [256:0] case_results [RESULT_BEATS];

  // the model against the known-answer chunk of tests/cases, results only
  task automatic model_cross_check();
    int bad;
    bad = 0;
    $readmemh("tests/cases/chunk0_columns.hex", model_beats);
    $readmemh("tests/cases/chunk0_challenges.hex", model_challenges);
    $readmemh("tests/cases/chunk0_results.hex", case_results);
    chunk_results(model_beats, model_challenges, model_results);
    for (int b = 0; b < RESULT_BEATS; b++) begin
      if ($isunknown(case_results[b]) || model_results[b] !== case_results[b][255:0]) bad++;
      if (case_results[b][256] !== (b == RESULT_BEATS - 1)) bad++;
    end
    if (bad != 0) fail($sformatf("reference model differs from the known answers in tests/cases (%0d items)", bad));
    else note("reference model agrees with the known answers in tests/cases");
  endtask

  task automatic make_chunks(input int count);
    chunk_count = count;
    for (int c = 0; c < count; c++) begin
      for (int b = 0; b < COLUMN_BEATS; b++) begin
        model_beats[b] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      end
      for (int i = 0; i < CHALLENGES; i++) model_challenges[i] = {$urandom, $urandom, $urandom, $urandom};
      chunk_results(model_beats, model_challenges, model_results);
      for (int b = 0; b < COLUMN_BEATS; b++) col_mem[c][b] = model_beats[b];
      for (int i = 0; i < CHALLENGES; i++) chal_mem[c][i] = model_challenges[i];
      for (int b = 0; b < RESULT_BEATS; b++) exp_mem[c][b] = model_results[b];
    end
  endtask

  // TRAFFIC SETTINGS
  // The receiver holds res_ready at 0 from the acceptance of the beat before until hold_len cycles after a
  // beat's first offer. A chunk's first column beat waits late_offer cycles after the previous chunk's final
  // beat is first offered, where late_offer is not -1, or fold_offer cycles after the previous chunk's rho_10
  // is accepted, where fold_offer is not -1. With early_chal every challenge is offered at once.
  bit traffic_on = 0;
  bit early_chal = 0;
  int hold_len [MAX_CHUNKS][RESULT_BEATS];
  int late_offer [MAX_CHUNKS];
  int fold_offer [MAX_CHUNKS];
  longint deadline = 0;

  // PROGRESS
  // Global indices: column beat 512 c + b, challenge 24 c + i, result beat 19 c + i. Edges count rising clk
  // edges, and an offer edge is the first edge at which a beat could transfer.
  int col_next = 0;
  int chal_next = 0;
  int res_next = 0;
  int restart_chunk = 0;                   // oldest chunk after the last reset
  int restarts = 0;
  bit started [MAX_CHUNKS];
  bit from_empty [MAX_CHUNKS];             // first beat taken after every earlier chunk's final offer or fold
  int early_beats [MAX_CHUNKS];            // taken before rho_10 of the previous chunk
  longint t_col_offer [MAX_CHUNKS];        // beat 0 first offered
  longint t_col [MAX_CHUNKS][COLUMN_BEATS];
  longint t_chal [MAX_CHUNKS][CHALLENGES];
  longint t_offer [MAX_CHUNKS][RESULT_BEATS];
  longint t_res [MAX_CHUNKS][RESULT_BEATS];
  int chunks_count = 0;

  // three chunks in flight: the oldest one's final beat waiting, the next one's columns all taken and
  // beats of the one after taken
  longint three_first = 0;
  longint three_cycles = 0;
  int three_beats = 0;

  // FIELD HISTORY
  // Register fields copied from the core, as the port events set them: the value from each time on.
  localparam int F_ERROR = 0;
  localparam int F_BUSY = 1;
  localparam int F_IN_RESET = 2;
  localparam int F_CHUNKS = 3;
  localparam int FIELDS = 4;
  localparam int HISTORY = 64;
  real hist_t [FIELDS][HISTORY];
  int hist_v [FIELDS][HISTORY];
  int hist_n [FIELDS];

  function automatic void push(input int f, input int v);
    int e;
    if (hist_n[f] > 0 && hist_v[f][(hist_n[f] - 1) % HISTORY] == v) return;
    e = hist_n[f] % HISTORY;
    hist_t[f][e] = $realtime;
    hist_v[f][e] = v;
    hist_n[f]++;
  endfunction

  // v is allowed if the field held it at some time in [lo, hi]
  function automatic bit allows(input int f, input int v, input real lo, input real hi);
    int e;
    for (int n = hist_n[f] - 1; n >= 0 && n >= hist_n[f] - HISTORY; n--) begin
      e = n % HISTORY;
      if (hist_t[f][e] > hi) continue;
      if (hist_v[f][e] == v) return 1;
      if (hist_t[f][e] <= lo) return 0;
    end
    return 1;
  endfunction

  function automatic string field_trace(input int f);
    string text;
    int e;
    text = "";
    for (int n = hist_n[f] - 1; n >= 0 && n >= hist_n[f] - 4; n--) begin
      e = n % HISTORY;
      text = {text, $sformatf(" %0d from %0.1f ns", hist_v[f][e], hist_t[f][e])};
    end
    return text;
  endfunction

  // CORE DOMAIN
  // Handshakes are sampled between edges and acted on at the next edge, so that a netlist without delays
  // gives the same edges as the RTL.
  bit s_col_take = 0;
  bit s_chal_take = 0;
  bit s_res_take = 0;
  bit s_res_valid = 0;
  bit s_res_last = 0;
  logic [255:0] s_res_data;
  bit s_handshake = 0;
  bit core_live = 0;
  int core_low = 0;
  bit res_waiting = 0;
  logic [255:0] res_waiting_data;
  bit res_waiting_last;

  always @(negedge clk) begin
    s_col_take = col_valid && col_ready === 1'b1;
    s_chal_take = chal_valid && chal_ready === 1'b1;
    s_res_take = res_ready && res_valid === 1'b1;
    s_res_valid = res_valid === 1'b1;
    s_res_last = res_last === 1'b1;
    s_res_data = res_data;
    s_handshake = col_ready !== 1'b0 || chal_ready !== 1'b0 || res_valid !== 1'b0;
  end

  function automatic void clear_chunks(input int first);
    for (int c = first; c < MAX_CHUNKS; c++) begin
      started[c] = 0;
      from_empty[c] = 0;
      early_beats[c] = 0;
      t_col_offer[c] = 0;
      for (int i = 0; i < RESULT_BEATS; i++) begin
        t_offer[c][i] = 0;
        t_res[c][i] = 0;
        hold_len[c][i] = 0;
      end
    end
  endfunction

  // the senders restart at the oldest chunk without a final beat, the receiver drops what it holds of it
  function automatic void restart();
    int oldest;
    oldest = res_next / RESULT_BEATS;
    note($sformatf("%s: core reset at edge %0d, chunk %0d has the oldest missing final beat; %0d column beats, %0d challenges and %0d result beats taken from its start are dropped",
                   label, cycle, oldest, col_next - oldest * COLUMN_BEATS, chal_next - oldest * CHALLENGES, res_next - oldest * RESULT_BEATS));
    res_next = oldest * RESULT_BEATS;
    col_next = oldest * COLUMN_BEATS;
    chal_next = oldest * CHALLENGES;
    clear_chunks(oldest);
    restart_chunk = oldest;
    res_waiting = 0;
    chunks_count = 0;
    restarts++;
  endfunction

  function automatic void take_chal();
    int c;
    int i;
    if (!s_chal_take) return;
    c = chal_next / CHALLENGES;
    i = chal_next % CHALLENGES;
    if (c >= chunk_count) begin
      fail("challenge taken with no chunk to send");
      return;
    end
    if (i == 0 && c > 0 && res_next < c * RESULT_BEATS) fail($sformatf("r_0 of chunk %0d accepted before the final beat of chunk %0d", c, c - 1));
    t_chal[c][i] = cycle;
    started[c] = 1;
    chal_next++;
  endfunction

  function automatic void take_res();
    int c;
    int i;
    // a core reset withdraws an offered beat
    if (res_waiting && rst_core_n && s_res_valid && (s_res_data !== res_waiting_data || s_res_last !== res_waiting_last)) begin
      fail("result beat changed while res_ready was 0");
    end
    if (res_waiting && rst_core_n && !s_res_valid) fail("res_valid fell before the beat was taken");
    res_waiting = s_res_valid && !s_res_take;
    res_waiting_data = s_res_data;
    res_waiting_last = s_res_last;
    c = res_next / RESULT_BEATS;
    i = res_next % RESULT_BEATS;
    if (s_res_valid && c < chunk_count && t_offer[c][i] == 0) t_offer[c][i] = cycle;
    if (!s_res_take) return;
    if (c >= chunk_count) begin
      fail($sformatf("result beat %h taken with no chunk outstanding", s_res_data));
      return;
    end
    if (s_res_data !== exp_mem[c][i]) fail($sformatf("chunk %0d result beat %0d: expected %h, seen %h", c, i, exp_mem[c][i], s_res_data));
    if (s_res_last !== (i == RESULT_BEATS - 1)) fail($sformatf("chunk %0d result beat %0d: res_last is %b", c, i, s_res_last));
    t_res[c][i] = cycle;
    res_next++;
    if (i == RESULT_BEATS - 1) begin
      chunks_count = (chunks_count + 1) & 16'hFFFF;
      push(F_CHUNKS, chunks_count);
    end
  endfunction

  // final fold of chunk c done at the ports' measure
  function automatic bit folded(input int c);
    return chal_next >= (c + 1) * CHALLENGES && cycle >= t_chal[c][CHALLENGES - 1] + FOLD_WAIT;
  endfunction

  function automatic void take_col();
    int c;
    int b;
    if (!s_col_take) return;
    c = col_next / COLUMN_BEATS;
    b = col_next % COLUMN_BEATS;
    if (c >= chunk_count) begin
      fail("column beat taken with no chunk to send");
      return;
    end
    if (b == 0) from_empty[c] = (c == restart_chunk) || (t_offer[c - 1][RESULT_BEATS - 1] != 0) || folded(c - 1);
    t_col[c][b] = cycle;
    if (c > 0 && chal_next <= (c - 1) * CHALLENGES + CHALLENGES - 1) begin
      early_beats[c]++;
      if (early_beats[c] == ABSORBED + 1) fail($sformatf("chunk %0d: beat %0d accepted before rho_10 of chunk %0d", c, ABSORBED, c - 1));
    end
    started[c] = 1;
    col_next++;
  endfunction

  function automatic void watch_in_flight();
    int oldest;
    int beats;
    oldest = res_next / RESULT_BEATS;
    if (oldest + 2 >= chunk_count || res_next % RESULT_BEATS != RESULT_BEATS - 1) return;
    if (t_offer[oldest][RESULT_BEATS - 1] == 0 || col_next <= (oldest + 2) * COLUMN_BEATS) return;
    beats = col_next - (oldest + 2) * COLUMN_BEATS;
    if (three_first == 0) three_first = cycle;
    three_cycles++;
    if (beats > three_beats) three_beats = beats;
  endfunction

  function automatic bit chal_released(input int g);
    int c;
    int i;
    c = g / CHALLENGES;
    i = g % CHALLENGES;
    if (c >= chunk_count) return 0;
    if (early_chal) return 1;
    // the transcript has b_0 after the tensor beats and rho_k after the round k polynomial
    if (i >= 10 && i <= 13) return res_next >= c * RESULT_BEATS + 8;
    if (i >= 14) return res_next >= c * RESULT_BEATS + 8 + (i - 13);
    return 1;
  endfunction

  function automatic bit col_released(input int g);
    int c;
    c = g / COLUMN_BEATS;
    if (c >= chunk_count) return 0;
    if (g % COLUMN_BEATS != 0 || c == 0) return 1;
    if (fold_offer[c] >= 0) return chal_next >= c * CHALLENGES && cycle + 1 >= t_chal[c - 1][CHALLENGES - 1] + fold_offer[c];
    if (late_offer[c] < 0) return 1;
    return t_offer[c - 1][RESULT_BEATS - 1] != 0 && cycle + 1 >= t_offer[c - 1][RESULT_BEATS - 1] + late_offer[c];
  endfunction

  function automatic bit ready_wanted();
    int c;
    int i;
    c = res_next / RESULT_BEATS;
    i = res_next % RESULT_BEATS;
    if (c >= chunk_count || hold_len[c][i] <= 0) return 1;
    return t_offer[c][i] != 0 && cycle + 1 >= t_offer[c][i] + hold_len[c][i];
  endfunction

  // senders hold an offered beat until it is taken, except across a core reset
  function automatic void drive(input bit restarted);
    bit offer;
    offer = col_valid && !s_col_take && !restarted;
    if (!offer) offer = traffic_on && !restarted && col_released(col_next);
    col_valid <= offer;
    if (offer) begin
      col_data <= col_mem[col_next / COLUMN_BEATS][col_next % COLUMN_BEATS];
      col_last <= col_next % COLUMN_BEATS == COLUMN_BEATS - 1;
      if (col_next % COLUMN_BEATS == 0 && t_col_offer[col_next / COLUMN_BEATS] == 0) t_col_offer[col_next / COLUMN_BEATS] = cycle + 1;
    end
    offer = chal_valid && !s_chal_take && !restarted;
    if (!offer) offer = traffic_on && !restarted && chal_released(chal_next);
    chal_valid <= offer;
    if (offer) chal_data <= chal_mem[chal_next / CHALLENGES][chal_next % CHALLENGES];
    res_ready <= traffic_on && ready_wanted();
  endfunction

  always @(posedge clk) begin
    bit restarted;
    cycle++;
    if (deadline > 0 && cycle > deadline) begin
      fail($sformatf("watchdog: %0d column beats, %0d challenges and %0d result beats taken", col_next, chal_next, res_next));
      $display("BENCH FAIL");
      $finish;
    end
    if (!rst_core_n) core_low++;
    else core_low = 0;
    restarted = 0;
    if (core_low > TRANSFER_EDGES) begin
      if (core_live && s_handshake) fail("a handshake output is not 0 while the core is in reset");
      if (core_low == TRANSFER_EDGES + 1 && traffic_on) begin
        restart();
        restarted = 1;
      end
    end else if (traffic_on) begin
      take_chal();
      take_res();
      take_col();
      watch_in_flight();
    end
    if (rst_core_n) push(F_BUSY, (res_next / RESULT_BEATS < chunk_count) ? int'(started[res_next / RESULT_BEATS]) : 0);
    drive(restarted);
  end

  // REGISTER HOST
  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_STATUS = 6'h08;
  localparam logic [5:0] ADDR_CHUNKS = 6'h0C;

  bit host_busy = 0;
  bit poll_on = 0;
  int status_reads = 0;
  int busy_reads = 0;
  int chunks_reads = 0;
  int reset_reads = 0;

  // reg_ack is sampled at the falling edge of reg_clk, so it rose half a period earlier
  task automatic reg_access(input bit write, input logic [5:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output real ack_rise);
    int edges;
    while (host_busy) @(negedge reg_clk);
    host_busy = 1;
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
    host_busy = 0;
  endtask

  // a copied field may show any value that the core held in the copy window before reg_ack rose
  task automatic read_status(output logic [31:0] value);
    real ack_rise;
    real lo;
    real hi;
    reg_access(1'b0, ADDR_STATUS, 32'd0, value, ack_rise);
    lo = ack_rise - COPY_NS - CORE_LAG_NS;
    hi = ack_rise + REG_HALF_NS;
    status_reads++;
    if ($isunknown(value) || value[31:3] !== 29'd0) begin
      fail($sformatf("STATUS reads %h", value));
    end else begin
      if (value[0]) busy_reads++;
      if (value[2]) reset_reads++;
      if (!allows(F_BUSY, int'(value[0]), lo, hi)) fail($sformatf("STATUS reads %h: busy never held in the copy window;%s", value, field_trace(F_BUSY)));
      if (!allows(F_ERROR, int'(value[1]), lo, hi)) fail($sformatf("STATUS reads %h: framing_error never held in the copy window;%s", value, field_trace(F_ERROR)));
      if (!allows(F_IN_RESET, int'(value[2]), lo, hi)) fail($sformatf("STATUS reads %h: core_in_reset never held in the copy window;%s", value, field_trace(F_IN_RESET)));
    end
  endtask

  task automatic read_chunks(output logic [31:0] value);
    real ack_rise;
    reg_access(1'b0, ADDR_CHUNKS, 32'd0, value, ack_rise);
    chunks_reads++;
    if ($isunknown(value) || value[31:16] !== 16'd0) begin
      fail($sformatf("CHUNKS reads %h", value));
    end else if (!allows(F_CHUNKS, int'(value[15:0]), ack_rise - COPY_NS - CORE_LAG_NS, ack_rise + REG_HALF_NS)) begin
      fail($sformatf("CHUNKS reads %0d: not a count held in the copy window;%s", value, field_trace(F_CHUNKS)));
    end
  endtask

  initial begin : poller
    logic [31:0] value;
    forever begin
      @(negedge reg_clk);
      if (poll_on && !host_busy && rst_reg_n) begin
        read_status(value);
        read_chunks(value);
        repeat ($urandom_range(15)) @(negedge reg_clk);
      end
    end
  end

  task automatic wait_host_idle();
    while (host_busy) @(negedge reg_clk);
  endtask

  // RESETS
  // Both pins fall half a cycle from a clk edge and rise half a cycle from the edges of their own clocks.
  function automatic void core_falls();
    rst_core_n = 1'b0;
    push(F_BUSY, 0);
    push(F_ERROR, 0);
    push(F_IN_RESET, 1);
    push(F_CHUNKS, 0);
  endfunction

  task automatic joint_reset();
    @(negedge clk);
    core_falls();
    rst_reg_n = 1'b0;
    #(RESET_NS);
    @(negedge clk);
    rst_core_n = 1'b1;
    push(F_IN_RESET, 0);
    @(negedge reg_clk);
    rst_reg_n = 1'b1;
    repeat (8) @(negedge reg_clk);
    core_live = 1;
  endtask

  task automatic core_reset(input real length_ns);
    @(negedge clk);
    core_falls();
    #(length_ns);
    rst_core_n = 1'b1;
    push(F_IN_RESET, 0);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_result(input int g);
    while (res_next < g) @(posedge clk);
  endtask

  // SCENARIO FRAME
  int revision = 0;
  int multipliers = 0;
  int expected_revision = 0;
  longint latency_checked = 0;
  longint latency_held = 0;
  longint worst_overhead = -1000;

  // every scenario starts from both resets with empty bench state
  task automatic begin_scenario(input string name, input int count, input longint hold_budget);
    traffic_on = 0;
    poll_on = 0;
    wait_host_idle();
    label = name;
    col_valid = 1'b0;
    chal_valid = 1'b0;
    res_ready = 1'b0;
    col_next = 0;
    chal_next = 0;
    res_next = 0;
    restart_chunk = 0;
    chunks_count = 0;
    res_waiting = 0;
    three_first = 0;
    three_cycles = 0;
    three_beats = 0;
    clear_chunks(0);
    early_chal = 0;
    for (int c = 0; c < MAX_CHUNKS; c++) begin
      late_offer[c] = -1;
      fold_offer[c] = -1;
    end
    make_chunks(count);
    joint_reset();
    deadline = cycle + CHUNK_BUDGET * count + hold_budget;
  endtask

  // all results taken, then STATUS idle and CHUNKS at the count since the last reset
  task automatic end_scenario();
    logic [31:0] value;
    traffic_on = 0;
    poll_on = 0;
    wait_host_idle();
    #(SETTLE_NS);
    read_status(value);
    if (value !== 32'h0) fail($sformatf("STATUS reads %h with every chunk ended", value));
    read_chunks(value);
    if (value !== 32'(chunks_count)) fail($sformatf("CHUNKS reads %0d, %0d final beats taken since the last reset", value, chunks_count));
    if (res_next != chunk_count * RESULT_BEATS) fail($sformatf("%0d of %0d result beats taken", res_next, chunk_count * RESULT_BEATS));
    deadline = 0;
  endtask

  // COLUMN STREAM STATEMENTS
  // From an empty packer with a free data store all 512 beats back to back. After 256 beats absorbed while
  // the previous chunk held the store, beat 256 within RESULT_GAP of that chunk's final offer, then at most
  // one gap of READOUT_GAP cycles with col_ready low, the rest back to back.
  function automatic void check_ingress(input int c);
    longint offer;
    longint low;
    longint longest;
    int gaps;
    int at;
    longest = 0;
    at = 0;
    gaps = 0;
    if (from_empty[c]) begin
      for (int b = 1; b < COLUMN_BEATS; b++) begin
        if (t_col[c][b] - t_col[c][b - 1] > 1) gaps++;
        if (t_col[c][b] - t_col[c][b - 1] - 1 > longest) begin
          longest = t_col[c][b] - t_col[c][b - 1] - 1;
          at = b;
        end
      end
      if (t_col[c][COLUMN_BEATS - 1] - t_col[c][0] != COLUMN_BEATS - 1) begin
        fail($sformatf("chunk %0d from an empty packer: 512 beats took %0d cycles from the first acceptance at edge %0d, %0d stalls, col_ready low %0d cycles before beat %0d (accepted at edge %0d)",
                       c, t_col[c][COLUMN_BEATS - 1] - t_col[c][0] + 1, t_col[c][0], gaps, longest, at, t_col[c][at]));
      end else begin
        note($sformatf("%s chunk %0d: from an empty packer, beat 0 offered at edge %0d and accepted at %0d, 512 beats back to back",
                       label, c, t_col_offer[c], t_col[c][0]));
      end
    end else if (early_beats[c] == ABSORBED) begin
      offer = t_offer[c - 1][RESULT_BEATS - 1];
      if (t_col[c][ABSORBED] - offer > RESULT_GAP) begin
        fail($sformatf("chunk %0d: final beat of chunk %0d first offered at edge E = %0d, beat 256 accepted at E + %0d, bound E + %0d",
                       c, c - 1, offer, t_col[c][ABSORBED] - offer, RESULT_GAP));
      end
      for (int b = ABSORBED + 1; b < COLUMN_BEATS; b++) begin
        low = t_col[c][b] - t_col[c][b - 1] - 1;
        if (low > 0) gaps++;
        if (low > longest) begin
          longest = low;
          at = b;
        end
      end
      if (gaps > 1 || longest > READOUT_GAP) begin
        fail($sformatf("chunk %0d: beats 257 to 511 saw %0d gaps, col_ready low %0d cycles before beat %0d, expected one gap of at most %0d",
                       c, gaps, longest, at, READOUT_GAP));
      end
      note($sformatf("%s chunk %0d: 256 beats absorbed, final beat of chunk %0d first offered at edge E = %0d and taken at E + %0d, beat 256 accepted at E + %0d, then col_ready low %0d cycles before beat %0d",
                     label, c, c - 1, offer, t_res[c - 1][RESULT_BEATS - 1] - offer, t_col[c][ABSORBED] - offer, longest, at));
    end else begin
      note($sformatf("%s chunk %0d: %0d beats taken before rho_10 of chunk %0d, first beat before its final offer; no ingress statement checked",
                     label, c, early_beats[c], c - 1));
    end
  endfunction

  // ROUND LATENCY
  // For a challenge accepted after the beat that it depends on, its beat is first offered within 4P + 14
  // cycles whatever res_ready has done, and is accepted then if res_ready is 1. Early challenges have no bound.
  function automatic void check_latency(input int c);
    longint latency;
    int pairs;
    for (int k = 1; k <= ROUNDS; k++) begin
      pairs = 512 >> (k - 1);
      if (t_chal[c][13 + k] <= t_res[c][7 + k]) begin
        if (!early_chal) fail($sformatf("chunk %0d rho_%0d accepted before the beat it depends on", c, k));
        continue;
      end
      latency = t_offer[c][8 + k] - t_chal[c][13 + k];
      latency_checked++;
      if (t_res[c][8 + k] != t_offer[c][8 + k]) latency_held++;
      if (latency - 4 * pairs > worst_overhead) worst_overhead = latency - 4 * pairs;
      if (latency > 4 * pairs + ROUND_OVERHEAD) begin
        fail($sformatf("chunk %0d rho_%0d: beat first offered %0d cycles after the challenge's acceptance, over 4P + %0d = %0d",
                       c, k, latency, ROUND_OVERHEAD, 4 * pairs + ROUND_OVERHEAD));
      end
    end
  endfunction

  function automatic void check_chunks();
    for (int c = 0; c < chunk_count; c++) begin
      check_ingress(c);
      check_latency(c);
    end
  endfunction

  // CASE 1
  // Chunk 1's beats 0 to 255 are absorbed and beat 256 waits while chunk 0 runs; the receiver holds chunk 0's
  // final beat for HOLD_CYCLES. Beat 256 must still be accepted within RESULT_GAP of the first offer.
  task automatic run_case_1();
    longint offer;
    begin_scenario("case 1", 2, HOLD_CYCLES);
    hold_len[0][RESULT_BEATS - 1] = HOLD_CYCLES;
    traffic_on = 1;
    poll_on = 1;
    wait_result(2 * RESULT_BEATS);
    end_scenario();
    check_chunks();
    offer = t_offer[0][RESULT_BEATS - 1];
    note($sformatf("case 1: final beat of chunk 0 first offered at edge E = %0d, taken at E + %0d; chunk 1 had %0d beats absorbed, beat 256 offered at E - %0d and accepted at E + %0d (bound E + %0d)",
                   offer, t_res[0][RESULT_BEATS - 1] - offer, early_beats[1], offer - (t_col[1][ABSORBED - 1] + 1),
                   t_col[1][ABSORBED] - offer, RESULT_GAP));
    if (early_beats[1] != ABSORBED) fail($sformatf("chunk 1: %0d beats absorbed, the case needs 256", early_beats[1]));
  endtask

  // CASE 2
  // Nothing of chunk 1 is offered until LATE_OFFER cycles after chunk 0's final beat is first offered, and the
  // receiver holds that beat for HOLD_CYCLES. Chunk 0 has had its final fold, so chunk 1 goes in back to back.
  task automatic run_case_2();
    longint offer;
    begin_scenario("case 2", 2, HOLD_CYCLES);
    hold_len[0][RESULT_BEATS - 1] = HOLD_CYCLES;
    late_offer[1] = LATE_OFFER;
    traffic_on = 1;
    poll_on = 1;
    wait_result(2 * RESULT_BEATS);
    end_scenario();
    check_chunks();
    offer = t_offer[0][RESULT_BEATS - 1];
    note($sformatf("case 2: final beat of chunk 0 first offered at edge E = %0d, taken at E + %0d; chunk 1 beat 0 offered at E + %0d and accepted at E + %0d, beat 255 at E + %0d, beat 256 at E + %0d, beat 511 at E + %0d",
                   offer, t_res[0][RESULT_BEATS - 1] - offer, t_col_offer[1] - offer, t_col[1][0] - offer,
                   t_col[1][ABSORBED - 1] - offer, t_col[1][ABSORBED] - offer, t_col[1][COLUMN_BEATS - 1] - offer));
    if (!from_empty[1]) fail("chunk 1's first beat was taken before chunk 0's final beat was offered, not the case");
  endtask

  // CASE 3
  // Columns every cycle and long random holds on result beats, the longest on final beats, so that up to three
  // chunks are in flight. STATUS and CHUNKS are read throughout.
  localparam int CASE_3_CHUNKS = 5;

  task automatic run_case_3();
    longint held;
    held = 0;
    begin_scenario("case 3", CASE_3_CHUNKS, 0);
    for (int c = 0; c < CASE_3_CHUNKS; c++) begin
      hold_len[c][RESULT_BEATS - 1] = (c == 0) ? 2500 : $urandom_range(3000, 300);
      for (int i = 0; i < RESULT_BEATS - 1; i++) begin
        if ($urandom_range(99) < 3) hold_len[c][i] = $urandom_range(2000, 800);
        else if ($urandom_range(99) < 15) hold_len[c][i] = $urandom_range(400, 1);
      end
      for (int i = 0; i < RESULT_BEATS; i++) held += hold_len[c][i];
    end
    deadline += held;
    traffic_on = 1;
    poll_on = 1;
    wait_result(CASE_3_CHUNKS * RESULT_BEATS);
    end_scenario();
    check_chunks();
    for (int c = 0; c < CASE_3_CHUNKS; c++) begin
      note($sformatf("case 3 chunk %0d: final beat first offered at edge %0d and held %0d cycles", c, t_offer[c][RESULT_BEATS - 1],
                     t_res[c][RESULT_BEATS - 1] - t_offer[c][RESULT_BEATS - 1]));
    end
    if (three_cycles > 0) begin
      note($sformatf("case 3: three chunks in flight for %0d cycles from edge %0d, up to %0d beats of the third taken; %0d receiver hold cycles planned",
                     three_cycles, three_first, three_beats, held));
    end else begin
      note($sformatf("case 3: never three chunks in flight; %0d receiver hold cycles planned", held));
    end
  endtask

  // CASE 4
  // A core reset with chunk 0's final beat waiting, chunk 1 packed and chunk 2 partly absorbed, then the restart
  // that the interface gives: columns from beat 0 of chunk 0 and its challenges from r_0.
  localparam int CASE_4_CHUNKS = 4;

  task automatic run_case_4();
    longint offer;
    begin_scenario("case 4", CASE_4_CHUNKS, IN_FLIGHT_WAIT + 2000);
    hold_len[0][RESULT_BEATS - 1] = 1 << 30;
    traffic_on = 1;
    poll_on = 1;
    while (t_offer[0][RESULT_BEATS - 1] == 0) @(posedge clk);
    offer = t_offer[0][RESULT_BEATS - 1];
    while (col_next < 2 * COLUMN_BEATS + ABSORBED && cycle < offer + IN_FLIGHT_WAIT) @(posedge clk);
    wait_cycles(50);
    note($sformatf("case 4: final beat of chunk 0 waiting since edge %0d; %0d beats of chunk 1 and %0d of chunk 2 taken, %0s",
                   offer, (col_next > 2 * COLUMN_BEATS) ? COLUMN_BEATS : col_next - COLUMN_BEATS,
                   (col_next > 2 * COLUMN_BEATS) ? col_next - 2 * COLUMN_BEATS : 0,
                   (three_first > 0) ? $sformatf("three chunks in flight from edge %0d", three_first) : "never three chunks in flight"));
    core_reset(LONG_RESET_NS);
    hold_len[1][RESULT_BEATS - 1] = 700;
    wait_result(CASE_4_CHUNKS * RESULT_BEATS);
    end_scenario();
    check_chunks();
    if (restarts != 1) fail($sformatf("%0d restarts seen, 1 expected", restarts));
    note($sformatf("case 4: after the restart chunk 0's final beat taken at edge %0d, %0d chunks ended since the reset", t_res[0][RESULT_BEATS - 1], chunks_count));
  endtask

  // CASE 5
  // Every challenge is offered at once, and the receiver holds chunk 0's result beat 16 for BEAT_16_HOLD, so
  // that beats 16 and 17 fill the result port and the final beat cannot enter it. Chunk 1 is first offered
  // FOLD_OFFER cycles after chunk 0's rho_10 is accepted, after the final fold, and must go in back to back.
  task automatic run_case_5();
    longint rho;
    int early;
    begin_scenario("case 5", 2, BEAT_16_HOLD);
    early_chal = 1;
    hold_len[0][16] = BEAT_16_HOLD;
    fold_offer[1] = FOLD_OFFER;
    traffic_on = 1;
    poll_on = 1;
    wait_result(2 * RESULT_BEATS);
    end_scenario();
    check_chunks();
    early = 0;
    for (int c = 0; c < 2; c++) begin
      for (int k = 1; k <= ROUNDS; k++) begin
        if (t_chal[c][13 + k] <= t_res[c][7 + k]) early++;
      end
    end
    rho = t_chal[0][CHALLENGES - 1];
    note($sformatf("case 5: rho_10 of chunk 0 accepted at edge R = %0d; beat 16 first offered at edge %0d and taken at %0d; chunk 1 beat 0 offered at R + %0d and accepted at R + %0d, beat 256 at R + %0d, beat 511 at R + %0d; final beat of chunk 0 first offered at R + %0d; %0d of %0d folding challenges taken before their beat",
                   rho, t_offer[0][16], t_res[0][16], t_col_offer[1] - rho, t_col[1][0] - rho, t_col[1][ABSORBED] - rho,
                   t_col[1][COLUMN_BEATS - 1] - rho, t_offer[0][RESULT_BEATS - 1] - rho, early, 2 * ROUNDS));
    if (rho >= t_res[0][17]) fail("rho_10 of chunk 0 was accepted after beat 17, not the case");
    if (!from_empty[1]) fail("chunk 1's first beat was taken before chunk 0's final fold, not the case");
    if (t_offer[0][RESULT_BEATS - 1] <= t_col_offer[1]) fail("chunk 0's final beat was offered before chunk 1's first beat, not the case");
  endtask

  // RUN
  function automatic bit selected(input int cases, input int n);
    for (int v = cases; v > 0; v = v / 10) begin
      if (v % 10 == n) return 1;
    end
    return 0;
  endfunction

  initial begin : run
    logic [31:0] id;
    real ack_rise;
    int cases;
    if (!$value$plusargs("cases=%d", cases)) cases = 12345;
    if (!$value$plusargs("expect_revision=%d", expected_revision)) expected_revision = 0;
    for (int f = 0; f < FIELDS; f++) hist_n[f] = 0;
    push(F_BUSY, 0);
    push(F_ERROR, 0);
    push(F_IN_RESET, 1);
    push(F_CHUNKS, 0);
    model_cross_check();

    // power-up, then the ID register
    #(RESET_NS);
    @(negedge clk);
    rst_core_n = 1'b1;
    push(F_IN_RESET, 0);
    @(negedge reg_clk);
    rst_reg_n = 1'b1;
    repeat (8) @(negedge reg_clk);
    core_live = 1;
    reg_access(1'b0, ADDR_ID, 32'd0, id, ack_rise);
    revision = int'(id[15:8]);
    multipliers = int'(id[7:0]);
    note($sformatf("ID reads %h, revision 0x%02h, %0d subfield multipliers", id, revision, multipliers));
    if (id[31:16] !== 16'h5253) fail($sformatf("ID tag %h, expected 5253", id[31:16]));
    if (multipliers != 32 && multipliers != 64 && multipliers != 128) fail($sformatf("ID gives %0d subfield multipliers", multipliers));
    if (expected_revision > 0 && revision != expected_revision) fail($sformatf("revision 0x%02h read, 0x%02h expected", revision, expected_revision));
    if (expected_revision == 0 && revision != 1 && revision != 2) fail($sformatf("revision 0x%02h is no released part's", revision));

    if (!selected(cases, 1) && !selected(cases, 2) && !selected(cases, 3) && !selected(cases, 4) && !selected(cases, 5)) begin
      fail($sformatf("+cases=%0d names no case from 1 to 5", cases));
    end
    if (selected(cases, 1)) run_case_1();
    if (selected(cases, 2)) run_case_2();
    if (selected(cases, 3)) run_case_3();
    if (selected(cases, 4)) run_case_4();
    if (selected(cases, 5)) run_case_5();

    note($sformatf("ingress: cases %0d, round latency checked on %0d challenges (%0d of their beats held by the receiver), worst overhead %0d cycles; %0d STATUS reads (%0d with busy, %0d in reset), %0d CHUNKS reads; %0d cycles, %0d errors",
                   cases, latency_checked, latency_held, worst_overhead, status_reads, busy_reads, reset_reads, chunks_reads, cycle, errors));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
