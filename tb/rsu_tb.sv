module rsu_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rsu_ref_pkg::*;

  localparam int MAX_CHUNKS = 16;
  localparam int ERROR_PRINTS = 40;
  localparam int HOST_TIMEOUT = 400;       // reg_clk edges for one handshake phase
  localparam real RESET_MIN_NS = 32.0;
  localparam real COPY_NS = 24.0;          // age of a register copy when reg_ack rises
  localparam real CORE_LAG_NS = 8.0;       // core field change after the port event (framing_error: 8 cycles)
  localparam real CORE_ENTER_NS = 5.0;     // core logic in reset after the fall
  localparam real CORE_LEAVE_NS = 2.0;     // earliest core release after the rise
  localparam real CORE_SETTLE_NS = 5.0;    // latest core release after the rise
  localparam real REG_SETTLE_NS = 20.0;    // latest register logic release after the rise
  localparam real RESET_VALUES_NS = 30.0;  // reads acknowledged this long after the fall show reset values
  localparam int RELEASE_EDGE = 4;         // handshake outputs may rise after this edge after the rise
  localparam int RESULT_GAP = 160;         // col_ready back after the held chunk's final beat is offered
  localparam int READOUT_GAP = 140;        // col_ready low while the first absorbed block is read out

  // CLOCKS AND RESETS
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  // PORTS
  logic         col_valid = 1'b0;
  logic         col_last = 1'b0;
  logic [255:0] col_data = '0;
  logic         col_ready;
  logic         chal_valid = 1'b0;
  logic [127:0] chal_data = '0;
  logic         chal_ready;
  logic         res_ready = 1'b0;
  logic         res_valid;
  logic         res_last;
  logic [255:0] res_data;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [5:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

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
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // reg_clk edges fall 0.8 ns after those of clk at the default period
  initial begin
    #1.3;
    forever begin
      reg_clk = 1'b1;
      #2.0;
      reg_clk = 1'b0;
      #2.0;
    end
  end

  // PROBES
  // tb/rsu_tb_probes.sv, when it is compiled in, binds a metastability model to the synchronizers and
  // watches the multiplier clock gates. It registers here, and it reads the idle flags below.
  int sync_models = 0;                     // synchronizers with the model on
  int chunks_sync_models = 0;              // of them, the CHUNKS crossing
  longint late_bits = 0;                   // first-stage bits that took the old value
  int multiplier_gates = 0;                // multiplier clock gates watched
  longint gated_edges = 0;                 // their rising edges seen
  longint idle_cycles = 0;                 // cycles with a multiplier idle
  bit sumcheck_idle = 0;
  bit expander_idle = 0;

  // A transfer can complete on the 3rd edge after a fall, or on the 4th when a synchronizer's first stage
  // may resolve late, as the specification allows.
  function automatic int last_transfer_edge();
    return (sync_models > 0) ? 4 : 3;
  endfunction

  // ERRORS
  string test = "workload";
  int errors = 0;
  longint cycle = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_PRINTS) $display("ERROR %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
    if (errors == ERROR_PRINTS) $display("ERROR further errors are counted, not printed");
  endfunction

  function automatic void note(input string message);
    $display("NOTE %s", message);
  endfunction

  // CHUNK DATA AND EXPECTED RESULTS
  int chunk_count = 1;
  int chunks_to_finish = 1;
  logic [255:0] col_mem [MAX_CHUNKS][COLUMN_BEATS];
  logic [511:0] last_map [MAX_CHUNKS];
  logic [127:0] chal_mem [MAX_CHUNKS][CHALLENGES];
  logic [255:0] exp_mem [MAX_CHUNKS][RESULT_BEATS];

  logic [255:0] model_beats [COLUMN_BEATS];
  logic [127:0] model_challenges [CHALLENGES];
  logic [255:0] model_results [RESULT_BEATS];

  // known answers of the Python model
  logic [23:0]  case_gf8 [64];
  logic [383:0] case_gf128 [32];
  logic [256:0] case_results [RESULT_BEATS];

  task automatic model_cross_check();
    int bad;
    logic [7:0] power;
    bad = 0;
    $readmemh("tests/cases/gf8_products.hex", case_gf8);
    $readmemh("tests/cases/gf128_products.hex", case_gf128);
    $readmemh("tests/cases/chunk0_columns.hex", model_beats);
    $readmemh("tests/cases/chunk0_challenges.hex", model_challenges);
    $readmemh("tests/cases/chunk0_results.hex", case_results);
    for (int i = 0; i < 64; i++) begin
      if ($isunknown(case_gf8[i]) || gf8_multiply(case_gf8[i][23:16], case_gf8[i][15:8]) !== case_gf8[i][7:0]) bad++;
    end
    for (int i = 0; i < 32; i++) begin
      if ($isunknown(case_gf128[i])) bad++;
      else if (gf128_multiply(case_gf128[i][383:256], case_gf128[i][255:128]) !== case_gf128[i][127:0]) bad++;
    end
    for (int a = 1; a < 256; a++) begin
      power = 8'd1;
      for (int e = 0; e < 255; e++) power = gf8_multiply(power, 8'(a));
      if (power !== 8'd1) bad++;
    end
    chunk_results(model_beats, model_challenges, model_results);
    for (int b = 0; b < RESULT_BEATS; b++) begin
      if ($isunknown(case_results[b]) || model_results[b] !== case_results[b][255:0]) bad++;
      if (case_results[b][256] !== (b == RESULT_BEATS - 1)) bad++;
    end
    if (bad != 0) fail($sformatf("reference model differs from the known answers in tests/cases (%0d items)", bad));
    else note("reference model agrees with the known answers in tests/cases");
  endtask

  // chunk 0 may be the known-answer chunk, which the cross-check has just loaded
  task automatic make_chunks(input int count, input bit known_first);
    for (int c = 0; c < count; c++) begin
      if (!(c == 0 && known_first)) begin
        for (int b = 0; b < COLUMN_BEATS; b++) begin
          model_beats[b] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        end
        for (int i = 0; i < CHALLENGES; i++) model_challenges[i] = {$urandom, $urandom, $urandom, $urandom};
      end
      chunk_results(model_beats, model_challenges, model_results);
      for (int b = 0; b < COLUMN_BEATS; b++) col_mem[c][b] = model_beats[b];
      for (int i = 0; i < CHALLENGES; i++) chal_mem[c][i] = model_challenges[i];
      for (int b = 0; b < RESULT_BEATS; b++) exp_mem[c][b] = model_results[b];
      last_map[c] = 512'd1 << 511;
    end
  endtask

  // TRAFFIC SETTINGS
  bit traffic_on = 0;
  int col_gap_pct = 0;
  int chal_gap_pct = 0;
  int ready_pct = 100;
  bit chal_early = 0;
  int col_limit = 1 << 30;                 // global beat index the column sender stops before
  int chal_limit = 1 << 30;
  bit scan_toggle = 0;
  int offer_edge = 0;                      // after a core reset, new offers are first seen on this edge after the rise
  int crossing_events = 6;                 // core resets with CHUNKS at 2 in test=chunks_cross

  // EVALUATION POINT PACING
  // The W build issues one product a cycle and starts round k when r_k arrives. In a paced chunk r_k is
  // accepted 2^(k-1) + d cycles after r_(k-1), so the first reads of round k meet the store writes of
  // round k-1 still in flight, d cycles after its last product. Rounds 4, 6 and 8 take d from pace_delay
  // (1 to 6 over two chunks), and every other round waits PACE_IDLE so that the pipeline is empty first.
  localparam int PACE_IDLE = 20;
  bit paced [MAX_CHUNKS];
  int pace_delay [MAX_CHUNKS][3];
  int paced_on_time = 0;
  int paced_late = 0;

  // PROGRESS
  // Global indices: column beat 512 c + b, challenge 24 c + i, result beat 19 c + i.
  int col_next = 0;
  int chal_next = 0;
  int res_next = 0;
  bit started [MAX_CHUNKS];
  int early_beats [MAX_CHUNKS];            // accepted before rho_10 of the previous chunk
  longint t_col_first [MAX_CHUNKS];
  longint t_col_last [MAX_CHUNKS];
  longint t_col_after [MAX_CHUNKS];        // first beat after the absorbed ones
  longint t_col [MAX_CHUNKS][COLUMN_BEATS];
  longint t_final_offer [MAX_CHUNKS];      // final beat first seen on res_valid
  longint t_chal [MAX_CHUNKS][CHALLENGES];
  longint t_res [MAX_CHUNKS][RESULT_BEATS];
  int restarts = 0;
  int misframed = 0;
  real last_misframe_at = -1000.0;

  // FIELD HISTORY
  // Register fields copied from the core, as the port events set them: the value from each time on,
  // -1 where either value is allowed.
  localparam int F_ENABLE = 0;
  localparam int F_ERROR = 1;
  localparam int F_BUSY = 2;
  localparam int F_IN_RESET = 3;
  localparam int F_CHUNKS = 4;
  localparam int FIELDS = 5;
  localparam int HISTORY = 64;
  real hist_t [FIELDS][HISTORY];
  int hist_v [FIELDS][HISTORY];
  int hist_n [FIELDS];
  int chunks_count = 0;

  function automatic void push(input int f, input int v);
    int e;
    if (hist_n[f] > 0 && hist_v[f][(hist_n[f] - 1) % HISTORY] == v) return;
    e = hist_n[f] % HISTORY;
    hist_t[f][e] = $realtime;
    hist_v[f][e] = v;
    hist_n[f]++;
  endfunction

  // v is allowed if the field held it, or an unknown value, at some time in [lo, hi]
  function automatic bit allows(input int f, input int v, input real lo, input real hi);
    int e;
    for (int n = hist_n[f] - 1; n >= 0 && n >= hist_n[f] - HISTORY; n--) begin
      e = n % HISTORY;
      if (hist_t[f][e] > hi) continue;
      if (hist_v[f][e] == -1 || hist_v[f][e] == v) return 1;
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

  // RESET WINDOWS
  // Counted in edges from the pin edges. The interface specification allows transfers up to the 4th edge
  // after the fall, one edge more than the synchronizer needs, for a metastable first capture. The pins
  // change half a cycle from the edges here, so stage 1 captures at the first edge, stage 3 resets the
  // logic at the 4th, and the handshake outputs, reset one stage earlier, read 0 at the 4th edge after
  // the fall and up to the 4th edge after the rise (3.5 ns and 14 ns, inside the 2 to 5 ns and 8 to 20 ns
  // of the specification). With the metastability model each capture may come one edge later, and the
  // window starts one edge later too (last_transfer_edge).
  int core_low = 0;
  int core_high = 0;
  bit core_effective = 0;
  bit core_block = 0;                      // no transfer, handshake outputs 0
  bit core_disturbed = 1;                  // in reset or leaving it
  bit core_live = 0;
  real core_fall_at = -1000.0;
  real core_rise_at = 0.0;
  int reg_low = 0;
  int reg_high = 0;
  bit reg_effective = 0;
  bit reg_block = 0;
  bit reg_live = 0;
  real reg_rise_at = 0.0;
  bit control_inflight = 0;
  bit control_overlap = 0;

  // ENABLE WINDOW
  // From the reg_ack of a write of enable = 0 until a write of enable = 1 is requested or a core reset.
  bit enable_off = 0;

  // FIRST BEATS AFTER A CORE RESET
  // After a core reset the packer and the challenge buffer are empty and enable is 1, so once the handshake
  // outputs are out of reset (5 ns after the rise) the first column beat and r_0 are taken as soon as offered.
  bit col_first_due = 1;
  bit chal_first_due = 1;
  int col_first_edge = 0;                  // edge after the rise that took them
  int chal_first_edge = 0;

  // MULTIPLIER ACTIVITY
  // From the chunk sequence, the sumcheck multiplier works from the end of the batching pass to the final fold,
  // so it is idle until all eight tensor beats of the oldest chunk have been taken. The expander's multiplier works
  // from r_0 to the end of E, so it is idle before r_0 and after the round 1 beat. Both are idle a few cycles after
  // the final beat and after a core reset.
  localparam int MULTIPLIER_DRAIN = 4;
  longint quiet_from = 0;

  // RESULT MONITOR STATE
  bit res_hold = 0;
  logic [255:0] res_hold_data;
  logic res_hold_last;

  // CORE DOMAIN
  function automatic void core_window();
    if (!rst_core_n) begin
      core_low++;
      core_high = 0;
      if (core_low > last_transfer_edge()) core_effective = 1;
    end else begin
      core_low = 0;
      core_high++;
    end
    core_block = core_effective && (!rst_core_n || core_high <= RELEASE_EDGE);
    core_disturbed = !rst_core_n || $realtime < core_rise_at + CORE_SETTLE_NS;
  endfunction

  function automatic void restart();
    int oldest;
    oldest = res_next / RESULT_BEATS;
    res_next = oldest * RESULT_BEATS;
    col_next = oldest * COLUMN_BEATS;
    chal_next = oldest * CHALLENGES;
    for (int c = oldest; c < MAX_CHUNKS; c++) begin
      started[c] = 0;
      early_beats[c] = 0;
    end
    res_hold = 0;
    enable_off = 0;
    control_overlap = control_inflight;
    col_first_due = 1;
    chal_first_due = 1;
    quiet_from = cycle + MULTIPLIER_DRAIN;
    chunks_count = 0;
    push(F_CHUNKS, 0);
    push(F_ERROR, 0);
    restarts++;
  endfunction

  function automatic void core_leave();
    push(F_IN_RESET, 0);
    if (control_overlap || control_inflight) push(F_ENABLE, -1);
  endfunction

  function automatic void core_checks();
    if (core_block) begin
      if (col_ready !== 1'b0) fail($sformatf("col_ready is %b while the core is in reset", col_ready));
      if (chal_ready !== 1'b0) fail($sformatf("chal_ready is %b while the core is in reset", chal_ready));
      if (res_valid !== 1'b0) fail($sformatf("res_valid is %b while the core is in reset", res_valid));
      if (col_valid && col_ready === 1'b1) fail("column beat accepted while the core is in reset");
      if (chal_valid && chal_ready === 1'b1) fail("challenge accepted while the core is in reset");
      if (res_ready && res_valid === 1'b1) fail("result beat taken while the core is in reset");
    end
    if (core_live) begin
      if ($isunknown({col_ready, chal_ready, res_valid, res_last})) begin
        fail($sformatf("unknown control output: col_ready %b chal_ready %b res_valid %b res_last %b",
                       col_ready, chal_ready, res_valid, res_last));
      end
      if (res_valid === 1'b1 && $isunknown(res_data)) fail("res_data unknown while res_valid is 1");
      if (scan_out !== 8'd0) fail($sformatf("scan_out is %h in func mode", scan_out));
    end
    if (traffic_on && !core_block && chal_next % CHALLENGES == 0 && chal_next > 0
        && res_next < (chal_next / CHALLENGES) * RESULT_BEATS && chal_ready === 1'b1) begin
      fail($sformatf("chal_ready is 1 for r_0 of chunk %0d before the final beat of chunk %0d", chal_next / CHALLENGES, chal_next / CHALLENGES - 1));
    end
    if (enable_off && traffic_on) begin
      if (col_next % COLUMN_BEATS == 0 && col_next < MAX_CHUNKS * COLUMN_BEATS && !started[col_next / COLUMN_BEATS]
          && col_ready === 1'b1) begin
        fail($sformatf("col_ready is 1 for the first beat of chunk %0d while enable is 0", col_next / COLUMN_BEATS));
      end
      if (chal_next % CHALLENGES == 0 && chal_next < MAX_CHUNKS * CHALLENGES && !started[chal_next / CHALLENGES]
          && chal_ready === 1'b1) begin
        fail($sformatf("chal_ready is 1 for r_0 of chunk %0d while enable is 0", chal_next / CHALLENGES));
      end
    end
  endfunction

  function automatic void handle_chal();
    int c;
    int i;
    if (!(chal_valid && chal_ready === 1'b1)) return;
    c = chal_next / CHALLENGES;
    i = chal_next % CHALLENGES;
    if (i == 0 && c > 0 && res_next < c * RESULT_BEATS) begin
      fail($sformatf("r_0 of chunk %0d accepted before the final beat of chunk %0d", c, c - 1));
    end
    started[c] = 1;
    t_chal[c][i] = cycle;
    if (chal_first_due) begin
      chal_first_due = 0;
      chal_first_edge = core_high;
    end
    if (chal_paced(chal_next)) begin
      if (cycle == t_chal[c][i - 1] + pace_wait(c, i)) paced_on_time++;
      else paced_late++;
    end
    chal_next++;
  endfunction

  function automatic void handle_res();
    int c;
    int i;
    if (res_hold && !core_disturbed) begin
      if (res_valid !== 1'b1) fail("res_valid fell before the beat was taken");
      else if (res_data !== res_hold_data || res_last !== res_hold_last) fail("result beat changed while res_ready was 0");
    end
    res_hold = res_valid === 1'b1 && !res_ready;
    res_hold_data = res_data;
    res_hold_last = res_last;
    if (res_valid === 1'b1 && res_next % RESULT_BEATS == RESULT_BEATS - 1 && res_next / RESULT_BEATS < MAX_CHUNKS
        && t_final_offer[res_next / RESULT_BEATS] == 0) begin
      t_final_offer[res_next / RESULT_BEATS] = cycle;
    end
    if (!(res_ready && res_valid === 1'b1)) return;
    c = res_next / RESULT_BEATS;
    i = res_next % RESULT_BEATS;
    if (c >= chunk_count) begin
      fail($sformatf("result beat %h taken with no chunk outstanding", res_data));
      return;
    end
    if (res_data !== exp_mem[c][i]) begin
      fail($sformatf("chunk %0d result beat %0d: expected %h, seen %h", c, i, exp_mem[c][i], res_data));
    end
    if (res_last !== (i == RESULT_BEATS - 1)) fail($sformatf("chunk %0d result beat %0d: res_last is %b", c, i, res_last));
    t_res[c][i] = cycle;
    res_next++;
    if (i == RESULT_BEATS - 1) begin
      quiet_from = cycle + MULTIPLIER_DRAIN;
      chunks_count = (chunks_count + 1) & 16'hFFFF;
      push(F_CHUNKS, chunks_count);
    end
  endfunction

  function automatic void handle_col();
    int c;
    int b;
    if (!(col_valid && col_ready === 1'b1)) return;
    c = col_next / COLUMN_BEATS;
    b = col_next % COLUMN_BEATS;
    if (b == 0) begin
      if (!started[c] && enable_off) fail($sformatf("first column beat of chunk %0d accepted while enable is 0", c));
      t_col_first[c] = cycle;
    end
    if (b == COLUMN_BEATS - 1) t_col_last[c] = cycle;
    t_col[c][b] = cycle;
    if (col_first_due) begin
      col_first_due = 0;
      col_first_edge = core_high;
    end
    if (c > 0 && chal_next <= (c - 1) * CHALLENGES + 23) begin
      early_beats[c]++;
      if (early_beats[c] == 257) fail($sformatf("chunk %0d: 257th beat accepted before rho_10 of chunk %0d", c, c - 1));
    end
    if (c > 0 && b == early_beats[c]) t_col_after[c] = cycle;
    if (col_last !== (b == COLUMN_BEATS - 1)) begin
      push(F_ERROR, 1);
      last_misframe_at = $realtime;
      misframed++;
    end
    started[c] = 1;
    col_next++;
  endfunction

  // the first chunk start checks r_0 first, so that a column beat and r_0 in one cycle start one chunk
  function automatic void chal_first_check();
    int c;
    c = chal_next / CHALLENGES;
    if (chal_valid && chal_ready === 1'b1 && chal_next % CHALLENGES == 0 && !started[c] && enable_off) begin
      fail($sformatf("r_0 of chunk %0d accepted while enable is 0", c));
    end
  endfunction

  function automatic void first_beat_checks();
    if (!(rst_core_n && core_live && $realtime > core_rise_at + CORE_SETTLE_NS)) return;
    if (enable_off || control_inflight || control_overlap) return;
    if (col_first_due && col_valid && col_ready !== 1'b1) begin
      fail($sformatf("column beat %0d offered %0.1f ns after rst_core_n rose and not taken", col_next % COLUMN_BEATS, $realtime - core_rise_at));
    end
    if (chal_first_due && chal_valid && chal_ready !== 1'b1) begin
      fail($sformatf("challenge %0d offered %0.1f ns after rst_core_n rose and not taken", chal_next % CHALLENGES, $realtime - core_rise_at));
    end
  endfunction

  function automatic void update_idle();
    int beat;
    bit quiet;
    beat = res_next % RESULT_BEATS;
    quiet = core_live && cycle >= quiet_from;
    sumcheck_idle = quiet && beat < 8;
    expander_idle = quiet && (beat > 8 || chal_next == (res_next / RESULT_BEATS) * CHALLENGES);
    if (sumcheck_idle || expander_idle) idle_cycles++;
  endfunction

  function automatic void update_busy();
    int oldest;
    oldest = res_next / RESULT_BEATS;
    push(F_BUSY, (oldest < MAX_CHUNKS) ? int'(started[oldest]) : 0);
  endfunction

  function automatic bit chal_paced(input int g);
    return g < MAX_CHUNKS * CHALLENGES && paced[g / CHALLENGES] && g % CHALLENGES >= 1 && g % CHALLENGES <= 9;
  endfunction

  // cycles from the acceptance of r_(k-1) to that of r_k in a paced chunk
  function automatic int pace_wait(input int c, input int k);
    case (k)
      4: return (1 << (k - 1)) + pace_delay[c][0];
      6: return (1 << (k - 1)) + pace_delay[c][1];
      8: return (1 << (k - 1)) + pace_delay[c][2];
      default: return (1 << (k - 1)) + PACE_IDLE;
    endcase
  endfunction

  function automatic bit chal_released(input int g);
    int c;
    int i;
    c = g / CHALLENGES;
    i = g % CHALLENGES;
    if (g >= chunk_count * CHALLENGES || g >= chal_limit) return 0;
    // offered in the cycle before the one it is due to be accepted in
    if (chal_paced(g)) return cycle >= t_chal[c][i - 1] + pace_wait(c, i) - 1;
    if (chal_early) return 1;
    if (i == 0) return c == 0 || res_next >= c * RESULT_BEATS;
    if (i == 10) return res_next >= c * RESULT_BEATS + 8;
    if (i >= 14) return res_next >= c * RESULT_BEATS + 8 + (i - 13);
    return 1;
  endfunction

  // senders hold an offered beat until it is taken, except across a core reset
  function automatic void drive_core(input bit restarted);
    bit offer;
    bit held_back;
    held_back = offer_edge > 0 && (!rst_core_n || core_high + 1 < offer_edge);
    offer = col_valid && col_ready !== 1'b1 && !restarted;
    if (!offer) begin
      offer = traffic_on && !held_back && col_next < col_limit && col_next < chunk_count * COLUMN_BEATS
              && ($urandom_range(99) >= col_gap_pct);
    end
    col_valid <= offer;
    if (offer) begin
      col_data <= col_mem[col_next / COLUMN_BEATS][col_next % COLUMN_BEATS];
      col_last <= last_map[col_next / COLUMN_BEATS][col_next % COLUMN_BEATS];
    end

    offer = chal_valid && chal_ready !== 1'b1 && !restarted;
    if (!offer) begin
      offer = traffic_on && !held_back && chal_released(chal_next) && (chal_paced(chal_next) || $urandom_range(99) >= chal_gap_pct);
    end
    chal_valid <= offer;
    if (offer) chal_data <= chal_mem[chal_next / CHALLENGES][chal_next % CHALLENGES];

    res_ready <= traffic_on && !held_back && ($urandom_range(99) < ready_pct);
    if (scan_toggle) scan_in <= ~scan_in;
  endfunction

  always @(posedge clk) begin
    bit restarted;
    cycle++;
    core_window();
    core_checks();
    restarted = 0;
    if (core_effective && !rst_core_n) begin
      if (core_low == last_transfer_edge() + 1 && core_live) begin
        restart();
        restarted = 1;
      end
    end else if (traffic_on && !core_block && (core_live || core_effective)) begin
      first_beat_checks();
      chal_first_check();
      handle_chal();
      handle_res();
      handle_col();
    end
    if (rst_core_n && core_effective && !core_block) begin
      core_effective = 0;
      if (!core_live) begin
        core_live = 1;
        push(F_IN_RESET, 0);
      end else begin
        core_leave();
      end
    end
    update_busy();
    update_idle();
    drive_core(restarted);
  end

  // REGISTER DOMAIN
  always @(posedge reg_clk) begin
    if (!rst_reg_n) begin
      reg_low++;
      reg_high = 0;
      if (reg_low > last_transfer_edge()) reg_effective = 1;
    end else begin
      reg_low = 0;
      reg_high++;
    end
    reg_block = reg_effective && (!rst_reg_n || reg_high <= RELEASE_EDGE);
    if (reg_block && reg_ack !== 1'b0) fail($sformatf("reg_ack is %b while the register logic is in reset", reg_ack));
    if (reg_live) begin
      if ($isunknown(reg_ack)) fail("reg_ack unknown");
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) fail("reg_rdata unknown while reg_ack is 1");
      if (scan_out !== 8'd0) fail($sformatf("scan_out is %h in func mode", scan_out));
    end
    if (rst_reg_n && reg_effective && !reg_block) begin
      reg_effective = 0;
      reg_live = 1;
    end
  end

  // REGISTER HOST
  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CONTROL = 6'h04;
  localparam logic [5:0] ADDR_STATUS = 6'h08;
  localparam logic [5:0] ADDR_CHUNKS = 6'h0C;

  bit host_want = 0;
  int host_accesses = 0;
  int host_aborts = 0;
  int host_worst_read = 0;
  int host_worst_control = 0;
  real host_req_at;
  real host_ack_at;
  bit last_write_valid = 0;
  int last_write_enable = 1;
  real last_write_req_at = 0.0;
  real last_write_done_at = 0.0;
  int reads_reset_values = 0;
  int reads_after_write = 0;
  int reads_windowed = 0;

  function automatic bit reset_values_due(input real ack_rise);
    return ack_rise >= core_fall_at + RESET_VALUES_NS && (core_rise_at < core_fall_at || ack_rise < core_rise_at + CORE_LEAVE_NS);
  endfunction

  // req_at and sample_at: request raised and reg_ack seen at a reg_clk edge (it rose one cycle before)
  function automatic void check_read(input logic [5:0] addr, input logic [31:0] value, input real req_at, input real sample_at);
    string where;
    real lo;
    real hi;
    bit due;
    hi = sample_at;
    lo = sample_at - 4.0 - COPY_NS - CORE_LAG_NS;
    due = reset_values_due(sample_at - 4.0);
    where = $sformatf("read of %h gave %h", addr, value);
    case (addr)
      ADDR_ID: begin
        if (value !== {16'h5253, 8'h01, 8'(rsu_pkg::N)}) fail($sformatf("ID %s, expected %h", where, {16'h5253, 8'h01, 8'(rsu_pkg::N)}));
      end
      ADDR_CONTROL: begin
        if (value[31:1] !== 31'd0) fail($sformatf("CONTROL %s: bits 31:1 must read 0", where));
        if (due) begin
          reads_reset_values++;
          if (value[0] !== 1'b1) fail($sformatf("CONTROL %s during a core reset, expected enable 1", where));
        end else if (last_write_valid && req_at >= last_write_done_at && core_fall_at < last_write_req_at - CORE_ENTER_NS) begin
          reads_after_write++;
          if (value[0] !== last_write_enable[0]) fail($sformatf("CONTROL %s after writing enable %0d", where, last_write_enable));
        end else if (!allows(F_ENABLE, int'(value[0]), lo, hi)) begin
          fail($sformatf("CONTROL %s: enable never held in the copy window;%s", where, field_trace(F_ENABLE)));
        end
      end
      ADDR_STATUS: begin
        if (value[31:3] !== 29'd0) fail($sformatf("STATUS %s: bits 31:3 must read 0", where));
        if (due) begin
          reads_reset_values++;
          if (value !== 32'h4) fail($sformatf("STATUS %s during a core reset, expected 4", where));
        end else begin
          reads_windowed++;
          if (!allows(F_BUSY, int'(value[0]), lo, hi)) fail($sformatf("STATUS %s: busy never held in the copy window;%s", where, field_trace(F_BUSY)));
          if (!allows(F_ERROR, int'(value[1]), lo, hi)) fail($sformatf("STATUS %s: framing_error never held in the copy window;%s", where, field_trace(F_ERROR)));
          if (!allows(F_IN_RESET, int'(value[2]), lo, hi)) fail($sformatf("STATUS %s: core_in_reset never held in the copy window;%s", where, field_trace(F_IN_RESET)));
        end
      end
      ADDR_CHUNKS: begin
        if (value[31:16] !== 16'd0) fail($sformatf("CHUNKS %s: bits 31:16 must read 0", where));
        if (due) begin
          reads_reset_values++;
          if (value !== 32'd0) fail($sformatf("CHUNKS %s during a core reset, expected 0", where));
        end else if ($isunknown(value) || !allows(F_CHUNKS, int'(value[15:0]), lo, hi)) begin
          fail($sformatf("CHUNKS %s: not a count held in the copy window;%s", where, field_trace(F_CHUNKS)));
        end
      end
      default: begin
        if (value !== 32'd0) fail($sformatf("unmapped %s, expected 0", where));
      end
    endcase
  endfunction

  // one access at a time through a slot served by the host process
  bit slot_full = 0;
  bit slot_go = 0;
  bit slot_write;
  bit slot_check;
  bit slot_hold;                           // keep reg_req through a register reset
  logic [5:0] slot_addr;
  logic [31:0] slot_wdata;
  logic [31:0] slot_rdata;
  bit slot_done;
  int slot_served = 0;

  task automatic reg_access(input bit write, input logic [5:0] addr, input logic [31:0] wdata, input bit check,
                            input bit hold, output logic [31:0] rdata, output bit done);
    int served;
    host_want = 1;
    while (slot_full) @(posedge reg_clk);
    slot_full = 1;
    host_want = 0;
    slot_write = write;
    slot_addr = addr;
    slot_wdata = wdata;
    slot_check = check;
    slot_hold = hold;
    served = slot_served;
    slot_go = 1;
    while (slot_served == served) @(slot_served);
    rdata = slot_rdata;
    done = slot_done;
    slot_full = 0;
  endtask

  initial begin : host
    int edges;
    int bound_edges;
    bit control;
    bit write;
    bit done;
    bit hold;
    bit reg_reset_seen;
    bit core_reset_seen;
    bit in_core_reset;
    bit overlap;
    logic [5:0] addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
    real req_at;
    real ack_at;
    forever begin
      while (!slot_go) @(slot_go);
      slot_go = 0;
      write = slot_write;
      addr = slot_addr;
      wdata = slot_wdata;
      hold = slot_hold;
      done = 0;
      rdata = 'x;
      control = write && addr == ADDR_CONTROL;
      edges = 0;
      while (reg_ack !== 1'b0 || (!rst_reg_n && !hold)) begin
        @(posedge reg_clk);
        if (++edges > HOST_TIMEOUT) begin
          fail("reg_ack did not fall before a new request");
          break;
        end
      end

      // request
      reg_req <= 1'b1;
      reg_write <= write;
      reg_addr <= addr;
      reg_wdata <= wdata;
      req_at = $realtime;
      host_req_at = req_at;
      in_core_reset = !rst_core_n && req_at >= core_fall_at + CORE_ENTER_NS;
      core_reset_seen = core_disturbed;
      reg_reset_seen = 0;
      if (control) begin
        control_inflight = 1;
        push(F_ENABLE, -1);
        if (wdata[1]) push(F_ERROR, -1);
      end
      edges = 0;
      bound_edges = 0;
      forever begin
        @(posedge reg_clk);
        edges++;
        // the bounds count from the first edge that can see the request, after the register logic's release
        if ($realtime > reg_rise_at + REG_SETTLE_NS) bound_edges++;
        if (core_disturbed) core_reset_seen = 1;
        if (!rst_reg_n) begin
          reg_reset_seen = 1;
          if (!hold) break;
        end
        if (reg_ack === 1'b1) begin
          rdata = reg_rdata;
          done = 1;
          break;
        end
        if (edges > HOST_TIMEOUT) begin
          fail($sformatf("no reg_ack for an access to %h (write %b)", addr, write));
          break;
        end
      end
      ack_at = $realtime;
      host_ack_at = ack_at;
      reg_req <= 1'b0;
      host_accesses++;

      // what a CONTROL write leaves in the core once reg_ack has risen
      overlap = core_fall_at > req_at - CORE_ENTER_NS;
      if (control) begin
        if (!done) begin
          if (wdata[1]) push(F_ERROR, -1);
        end else if (overlap) begin
          push(F_ENABLE, -1);
          if (wdata[1]) push(F_ERROR, -1);
        end else begin
          push(F_ENABLE, int'(wdata[0]));
          enable_off = !wdata[0];
          // the block may now hold a first beat back
          if (enable_off) begin
            col_first_due = 0;
            chal_first_due = 0;
          end
          if (wdata[1]) push(F_ERROR, (last_misframe_at > req_at - CORE_LAG_NS) ? -1 : 0);
        end
      end
      if (!done) host_aborts++;

      // acknowledge bounds, from the first edge that sees the request (rise one cycle before it is seen)
      if (done && !reg_reset_seen) begin
        if (!control) begin
          if (bound_edges > host_worst_read) host_worst_read = bound_edges;
          if (bound_edges > 6) fail($sformatf("reg_ack for an access to %h rose %0d reg_clk cycles after reg_req was seen, over 4", addr, bound_edges - 2));
        end else if (in_core_reset) begin
          if (ack_at < core_rise_at + CORE_LEAVE_NS || core_rise_at < core_fall_at) fail("CONTROL write acknowledged before the core left reset");
          else if (ack_at > core_rise_at + 18 * 4.0) fail("CONTROL write in a core reset acknowledged over 16 cycles after rst_core_n rose");
        end else if (!core_reset_seen) begin
          if (bound_edges > host_worst_control) host_worst_control = bound_edges;
          if (bound_edges > 18) fail($sformatf("reg_ack for a CONTROL write rose %0d reg_clk cycles after reg_req was seen, over 16", bound_edges - 2));
        end
      end
      if (done && !write && slot_check) check_read(addr, rdata, req_at, ack_at);

      // release
      if (done) begin
        edges = 0;
        forever begin
          @(posedge reg_clk);
          edges++;
          if (!rst_reg_n || reg_ack === 1'b0) break;
          if (edges > HOST_TIMEOUT) begin
            fail("reg_ack did not fall after reg_req fell");
            break;
          end
        end
        if (rst_reg_n && edges > 6) fail($sformatf("reg_ack fell %0d reg_clk cycles after reg_req, over 4", edges - 2));
      end

      // the crossing is idle again once reg_ack has fallen
      if (control) begin
        control_inflight = 0;
        last_write_valid = done && !overlap;
        last_write_enable = int'(wdata[0]);
        last_write_req_at = req_at;
        last_write_done_at = $realtime;
      end
      slot_rdata = rdata;
      slot_done = done;
      slot_served++;
    end
  end

  task automatic read_reg(input logic [5:0] addr, output logic [31:0] value);
    bit done;
    reg_access(0, addr, 32'd0, 1, 0, value, done);
  endtask

  task automatic write_reg(input logic [5:0] addr, input logic [31:0] value);
    logic [31:0] unused;
    bit done;
    reg_access(1, addr, value, 0, 0, unused, done);
  endtask

  // a write of enable = 1 ends the window when it is requested, since the core may act at once
  task automatic write_control(input logic [31:0] value);
    if (value[0]) enable_off = 0;
    write_reg(ADDR_CONTROL, value);
  endtask

  task automatic write_control_held(input logic [31:0] value);
    logic [31:0] unused;
    bit done;
    if (value[0]) enable_off = 0;
    reg_access(1, ADDR_CONTROL, value, 0, 1, unused, done);
    if (!done) fail("a CONTROL write held through a register reset was not served");
  endtask

  task automatic read_reg_later(input logic [5:0] addr, output logic [31:0] value);
    #(COPY_NS + CORE_LAG_NS + 4.0);
    read_reg(addr, value);
  endtask

  // BACKGROUND REGISTER TRAFFIC
  // 0 off, 1 CHUNKS back to back, 2 random reads and enabling CONTROL writes, 3 slow STATUS and CHUNKS,
  // 4 random reads
  int poll_mode = 0;
  int poll_reads = 0;

  initial begin : poller
    logic [31:0] value;
    logic [5:0] addr;
    int pick;
    forever begin
      @(posedge reg_clk);
      if (poll_mode != 0 && !host_want && !slot_full && rst_reg_n && reg_live) begin
        case (poll_mode)
          1: read_reg(ADDR_CHUNKS, value);
          2, 4: begin
            pick = $urandom_range(9);
            if (pick == 0 && poll_mode == 2) begin
              write_control({30'd0, 1'($urandom_range(1)), 1'b1});
            end else begin
              addr = (pick < 8) ? 6'(4 * $urandom_range(3)) : 6'($urandom_range(63));
              read_reg(addr, value);
            end
            repeat ($urandom_range(3)) @(posedge reg_clk);
          end
          default: begin
            read_reg(($urandom_range(1) == 0) ? ADDR_STATUS : ADDR_CHUNKS, value);
            repeat (60) @(posedge reg_clk);
          end
        endcase
        poll_reads++;
      end
    end
  end

  // RESET PULSES
  // A pin falls and rises half a cycle away from the edges of its own clock.
  function automatic void core_falls();
    rst_core_n = 1'b0;
    core_fall_at = $realtime;
    push(F_ENABLE, 1);
    push(F_ERROR, 0);
    push(F_IN_RESET, 1);
    chunks_count = 0;
    push(F_CHUNKS, 0);
  endfunction

  task automatic core_reset_pulse(input real length_ns);
    @(negedge clk);
    core_falls();
    #(length_ns);
    rst_core_n = 1'b1;
    core_rise_at = $realtime;
  endtask

  // fall at the clk negedge in slot phase (0..3) of the 4 ns reg_clk period
  task automatic core_reset_in_phase(input int phase, input real length_ns);
    @(negedge clk);
    while (int'($floor(($realtime - 1.3) / period_ns)) % 4 != phase) @(negedge clk);
    core_falls();
    #(length_ns);
    rst_core_n = 1'b1;
    core_rise_at = $realtime;
  endtask

  task automatic reg_reset_pulse(input real length_ns);
    @(negedge reg_clk);
    rst_reg_n = 1'b0;
    #(length_ns);
    rst_reg_n = 1'b1;
    reg_rise_at = $realtime;
  endtask

  task automatic joint_reset_pulse(input real length_ns);
    @(negedge reg_clk);
    core_falls();
    rst_reg_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    core_rise_at = $realtime;
    reg_rise_at = $realtime;
  endtask

  task automatic wait_core_out_of_reset();
    while (!rst_core_n || core_effective || core_disturbed) @(posedge clk);
  endtask

  task automatic wait_reg_out_of_reset();
    while (!rst_reg_n || reg_effective) @(posedge reg_clk);
  endtask

  task automatic power_up(input real length_ns);
    for (int f = 0; f < FIELDS; f++) hist_n[f] = 0;
    push(F_ENABLE, 1);
    push(F_ERROR, 0);
    push(F_BUSY, 0);
    push(F_IN_RESET, 1);
    push(F_CHUNKS, 0);
    #(length_ns);
    @(negedge clk);
    rst_core_n = 1'b1;
    core_rise_at = $realtime;
    @(negedge reg_clk);
    rst_reg_n = 1'b1;
    reg_rise_at = $realtime;
    wait_core_out_of_reset();
    wait_reg_out_of_reset();
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_result(input int g);
    while (res_next < g) @(posedge clk);
  endtask

  task automatic wait_column(input int g);
    while (col_next < g) @(posedge clk);
  endtask

  task automatic wait_challenge(input int g);
    while (chal_next < g) @(posedge clk);
  endtask

  task automatic wait_host_idle();
    while (slot_full) @(posedge reg_clk);
  endtask

  // RUN CHECKS
  int subfield_multipliers = 0;

  task automatic read_id();
    logic [31:0] value;
    read_reg(ADDR_ID, value);
    subfield_multipliers = int'(value[7:0]);
    if (subfield_multipliers != 32 && subfield_multipliers != 64 && subfield_multipliers != 128) begin
      fail($sformatf("ID gives %0d subfield multipliers", subfield_multipliers));
    end
  endtask

  // chunks after the first: absorbed beats, the gap after the held chunk's final beat, the rest back to back
  function automatic void check_ingress(input int first, input int last, input bit enforce);
    for (int c = first; c <= last; c++) begin
      if (early_beats[c] != 256) begin
        if (!enforce) continue;
        fail($sformatf("chunk %0d: %0d beats absorbed during the previous chunk, expected 256 with columns offered every cycle", c, early_beats[c]));
        continue;
      end
      if (enforce && t_col_after[c] - t_final_offer[c - 1] > RESULT_GAP) begin
        fail($sformatf("chunk %0d: beat 256 accepted %0d cycles after the final beat of chunk %0d was offered, over %0d",
                       c, t_col_after[c] - t_final_offer[c - 1], c - 1, RESULT_GAP));
      end
      // one gap of at most READOUT_GAP cycles while the first absorbed block is read out, else back to back
      begin
        string text;
        longint gap;
        int gaps;
        int at;
        gap = 0;
        gaps = 0;
        at = 0;
        for (int b = 257; b < COLUMN_BEATS; b++) begin
          if (t_col[c][b] - t_col[c][b - 1] > 1) begin
            gaps++;
          end
          if (t_col[c][b] - t_col[c][b - 1] > gap) begin
            gap = t_col[c][b] - t_col[c][b - 1];
            at = b;
          end
        end
        if (gaps > 1 || gap > READOUT_GAP) begin
          text = $sformatf("chunk %0d: beats 256..511 took %0d cycles with %0d gaps, the longest %0d cycles before beat %0d; expected one gap of at most %0d cycles",
                           c, t_col_last[c] - t_col_after[c] + 1, gaps, gap, at, READOUT_GAP);
          if (enforce) fail(text);
          else note(text);
        end else begin
          note($sformatf("chunk %0d: beats 256..511 in %0d cycles, one gap of %0d cycles before beat %0d",
                         c, t_col_last[c] - t_col_after[c] + 1, gap, at));
        end
      end
      note($sformatf("chunk %0d: 256 beats absorbed early, beat 256 accepted %0d cycles after the final beat of chunk %0d was offered",
                     c, t_col_after[c] - t_final_offer[c - 1], c - 1));
    end
  endfunction

  // RUNS
  task automatic run_workload();
    longint latency;
    longint overhead;
    longint worst;
    real chunk_cycles;
    int pairs;
    power_up(40.0);
    read_id();
    poll_mode = 3;
    traffic_on = 1;
    wait_result(chunk_count * RESULT_BEATS);
    poll_mode = 0;

    if (t_col_last[0] - t_col_first[0] != COLUMN_BEATS - 1) begin
      fail($sformatf("chunk 0 columns from an empty packer took %0d cycles, not 512 back to back", t_col_last[0] - t_col_first[0] + 1));
    end else begin
      note("chunk 0: 512 column beats accepted back to back from an empty packer");
    end
    check_ingress(1, chunk_count - 1, 0);

    worst = -1000;
    for (int c = 0; c < chunk_count; c++) begin
      for (int k = 1; k <= 10; k++) begin
        pairs = 512 >> (k - 1);
        latency = t_res[c][8 + k] - t_chal[c][13 + k];
        overhead = latency - 4 * pairs;
        if (overhead > worst) worst = overhead;
        if (latency > 4 * pairs + 14) fail($sformatf("chunk %0d rho_%0d: latency %0d cycles, over 4P + 14 = %0d", c, k, latency, 4 * pairs + 14));
      end
    end
    chunk_cycles = real'(t_res[chunk_count - 1][18] - t_res[0][18]) / real'(chunk_count - 1);
    for (int c = 0; c < chunk_count; c++) note($sformatf("chunk %0d: final beat at cycle %0d", c, t_res[c][18]));
    if (subfield_multipliers > 0 && chunk_cycles - 2.0 * 262144.0 / real'(subfield_multipliers) > 8192.0) begin
      fail($sformatf("chunk_cycles %0.1f exceeds 2 x 262144 / %0d + 8192", chunk_cycles, subfield_multipliers));
    end
    $display("FIGURE chunk_cycles %0.1f", chunk_cycles);
    $display("FIGURE subfield_multipliers %0d", subfield_multipliers);
    $display("FIGURE round_overhead_cycles %0d", worst);
  endtask

  // chunk 0 with challenges offered early, chunks 1 and 2 with the evaluation point paced
  task automatic run_backpressure();
    paced[1] = 1;
    paced[2] = 1;
    pace_delay[1] = '{3, 1, 2};
    pace_delay[2] = '{6, 4, 5};
    power_up(40.0);
    col_gap_pct = 40;
    chal_gap_pct = 40;
    ready_pct = 50;
    chal_early = 1;
    poll_mode = 3;
    traffic_on = 1;
    wait_result(chunk_count * RESULT_BEATS);
    note($sformatf("backpressure: chunk 1 absorbed %0d beats early, final beats at cycles %0d, %0d and %0d",
                   early_beats[1], t_res[0][18], t_res[1][18], t_res[2][18]));
    note($sformatf("backpressure: %0d paced challenges accepted in their cycle, %0d later", paced_on_time, paced_late));
  endtask

  // reset in each phase of reg_clk with CHUNKS non-zero where the run allows, CONTROL writes against them
  task automatic run_core_reset();
    logic [31:0] value;
    power_up(40.0);
    poll_mode = 1;
    traffic_on = 1;

    // during the sumcheck of chunk 1 with chunk 2 partly absorbed and a result beat waiting;
    // a CONTROL write with clear_error arrives in the reset
    wait_result(RESULT_BEATS + 10);
    wait_column(2 * COLUMN_BEATS + 1);
    ready_pct = 0;
    while (res_valid !== 1'b1) @(posedge clk);
    wait_cycles(3);
    note($sformatf("core reset 1: chunk 1 at result beat %0d with the next one waiting, %0d beats of chunk 2 absorbed, CHUNKS %0d",
                   res_next - RESULT_BEATS, col_next - 2 * COLUMN_BEATS, chunks_count));
    fork
      core_reset_in_phase(0, 120.0);
      begin
        #1.0;
        poll_mode = 0;
        wait_host_idle();
        while ($realtime < core_fall_at + RESET_VALUES_NS - 8.0) @(posedge reg_clk);
        read_reg(ADDR_STATUS, value);
        read_reg(ADDR_CONTROL, value);
        read_reg(ADDR_CHUNKS, value);
        ready_pct = 100;
        write_control(32'h2);
        read_reg(ADDR_CONTROL, value);
        if (value !== 32'h0) fail($sformatf("CONTROL reads %h after a write of 2 made during a core reset", value));
        read_reg(ADDR_STATUS, value);
        if (value[1] !== 1'b0) fail("framing_error set after a clear made during a core reset");
      end
    join
    wait_cycles(300);
    write_control(32'h1);
    poll_mode = 1;

    // after the restarted chunk 1 ends and after chunk 2 ends, CHUNKS read back to back
    wait_result(2 * RESULT_BEATS);
    wait_cycles(100);
    core_reset_in_phase(1, 40.0);
    wait_result(3 * RESULT_BEATS);
    wait_cycles(100);
    core_reset_in_phase(2, 40.0);
    wait_cycles(300);

    // a CONTROL write overlaps the start of the reset, and software rewrites CONTROL
    poll_mode = 0;
    wait_host_idle();
    fork
      write_control(32'h1);
      begin
        wait (reg_req);
        #2.0;
        core_reset_in_phase(3, 40.0);
      end
    join
    wait_core_out_of_reset();
    write_control(32'h1);
    read_reg(ADDR_CONTROL, value);
    if (value !== 32'h1) fail("CONTROL does not read 1 after the rewrite");
    wait_cycles(100);
    read_reg_later(ADDR_CHUNKS, value);
    if (value !== 32'd0) fail($sformatf("CHUNKS reads %0d after a core reset", value));
    read_reg(ADDR_STATUS, value);
    if (value !== 32'd0) fail($sformatf("STATUS reads %h after the last core reset", value));
    // the packer is empty after a core reset
    for (int c = 1; c < chunk_count; c++) begin
      if (t_col_last[c] - t_col_first[c] != COLUMN_BEATS - 1) begin
        fail($sformatf("chunk %0d restarted after a core reset took %0d cycles for its columns, not 512 back to back",
                       c, t_col_last[c] - t_col_first[c] + 1));
      end
    end
    note($sformatf("core reset: %0d restarts, %0d register reads", restarts, poll_reads));
  endtask

  // error set and cleared once, set again, the core stopped, then a register reset in mid-traffic
  task automatic run_reg_reset();
    logic [31:0] value;
    bit done;
    last_map[0] = 512'd1 << 100;
    power_up(40.0);
    col_limit = 101;
    chal_limit = CHALLENGES;
    traffic_on = 1;

    wait_column(101);
    read_reg_later(ADDR_STATUS, value);
    if (value[1] !== 1'b1) fail("framing_error not set by col_last on beat 100");
    write_control(32'h3);
    read_reg_later(ADDR_STATUS, value);
    if (value[1] !== 1'b0) fail("framing_error not cleared");
    col_limit = COLUMN_BEATS;
    wait_column(COLUMN_BEATS);
    read_reg_later(ADDR_STATUS, value);
    if (value[1] !== 1'b1) fail("framing_error not set by a missing col_last");

    write_control(32'h0);
    read_reg(ADDR_CONTROL, value);
    if (value !== 32'h0) fail("CONTROL does not read 0 after writing 0");
    col_limit = 2 * COLUMN_BEATS;
    chal_limit = 2 * CHALLENGES;
    poll_mode = 4;
    wait_result(9);
    wait_cycles($urandom_range(400));

    // register reads run into the reset; a read raised during it and held is served anew
    fork
      reg_reset_pulse(40.0);
      begin
        while (rst_reg_n) @(posedge reg_clk);
        poll_mode = 0;
        @(posedge reg_clk);
        reg_access(0, ADDR_STATUS, 32'd0, 1, 1, value, done);
        if (!done || value[1] !== 1'b1) fail("a read held through a register reset was not served with framing_error 1");
      end
    join

    // an access in the first reg_clk cycle after the reset
    reg_reset_pulse(40.0);
    read_reg(ADDR_CONTROL, value);
    if (value[0] !== 1'b0) fail("enable changed by a register reset");
    read_reg(ADDR_STATUS, value);
    if (value[1] !== 1'b1) fail("framing_error changed by a register reset");
    poll_mode = 3;

    wait_result(RESULT_BEATS);
    wait_cycles(1500);
    if (col_next != COLUMN_BEATS || chal_next != CHALLENGES) fail("chunk 1 started while enable is 0");
    poll_mode = 0;
    read_reg(ADDR_STATUS, value);
    if (value[0] !== 1'b0) fail("STATUS.busy is 1 with the core stopped and idle");
    write_control(32'h1);
    poll_mode = 3;
    wait_result(chunk_count * RESULT_BEATS);
    poll_mode = 0;
    read_reg_later(ADDR_STATUS, value);
    if (value[1] !== 1'b1) fail("framing_error did not stay set");
    note($sformatf("register reset: %0d misframed beats, chunk 1 started at cycle %0d", misframed, t_col_first[1]));
  endtask

  task automatic run_framing();
    logic [31:0] value;
    last_map[0] = 512'd1 << 100;
    for (int b = 300; b < 400; b += 4) last_map[1][b] = 1'b1;
    power_up(40.0);
    col_limit = 101;
    traffic_on = 1;

    // chunk 0: col_last on beat 100, missing on beat 511
    wait_column(101);
    read_reg_later(ADDR_STATUS, value);
    if (value[1] !== 1'b1) fail("framing_error not set by col_last on beat 100");
    read_reg(ADDR_STATUS, value);
    if (value[1] !== 1'b1) fail("framing_error not sticky");
    write_control(32'h3);
    read_reg_later(ADDR_STATUS, value);
    if (value[1] !== 1'b0) fail("clear_error did not clear framing_error");
    read_reg(ADDR_CONTROL, value);
    if (value !== 32'h1) fail($sformatf("CONTROL reads %h after writing 3", value));
    col_limit = COLUMN_BEATS;
    wait_column(COLUMN_BEATS);
    read_reg_later(ADDR_STATUS, value);
    if (value[1] !== 1'b1) fail("framing_error not set by a missing col_last");
    wait_cycles(500);
    read_reg(ADDR_STATUS, value);
    if (value[1] !== 1'b1) fail("framing_error not sticky");
    write_control(32'h3);

    // chunk 1: good beats, then errors on every 4th beat against clears back to back
    col_limit = COLUMN_BEATS + 300;
    wait_column(COLUMN_BEATS + 300);
    read_reg_later(ADDR_STATUS, value);
    if (value[1] !== 1'b0) fail("framing_error set by correctly framed beats");
    col_gap_pct = 85;
    col_limit = 2 * COLUMN_BEATS;
    while (col_next < COLUMN_BEATS + 400) write_control(32'h3);
    col_gap_pct = 0;
    wait_column(2 * COLUMN_BEATS);
    read_reg_later(ADDR_STATUS, value);
    poll_mode = 3;
    wait_result(chunk_count * RESULT_BEATS);
    poll_mode = 0;
    write_control(32'h3);
    read_reg_later(ADDR_STATUS, value);
    if (value[1] !== 1'b0) fail("framing_error not cleared at the end");
    note($sformatf("framing: %0d misframed beats, results of both chunks checked", misframed));
  endtask

  task automatic run_registers();
    logic [31:0] value;
    power_up(40.0);

    // reset values, every byte address
    read_reg(ADDR_CONTROL, value);
    if (value !== 32'h1) fail($sformatf("CONTROL reads %h after reset", value));
    read_reg(ADDR_STATUS, value);
    if (value !== 32'h0) fail($sformatf("STATUS reads %h after reset", value));
    read_reg(ADDR_CHUNKS, value);
    if (value !== 32'h0) fail($sformatf("CHUNKS reads %h after reset", value));
    for (int a = 0; a < 64; a++) read_reg(6'(a), value);

    // CONTROL, with reads straight after each write
    write_control(32'h0);
    read_reg(ADDR_CONTROL, value);
    if (value !== 32'h0) fail($sformatf("CONTROL reads %h after writing 0", value));
    write_control(32'hFFFF_FFFF);
    read_reg(ADDR_CONTROL, value);
    if (value !== 32'h1) fail($sformatf("CONTROL reads %h after writing all ones", value));
    write_control(32'h2);
    read_reg(ADDR_CONTROL, value);
    if (value !== 32'h0) fail($sformatf("CONTROL reads %h after writing 2", value));
    write_control(32'h1);
    read_reg(ADDR_CONTROL, value);
    if (value !== 32'h1) fail($sformatf("CONTROL reads %h after writing 1", value));

    // writes elsewhere have no effect, 0x05 and 0x07 included
    for (int a = 0; a < 64; a++) begin
      if (a != ADDR_CONTROL) write_reg(6'(a), (a >= 5 && a <= 7) ? 32'h0 : 32'hFFFF_FFFF);
    end
    for (int a = 0; a < 64; a += 4) read_reg(6'(a), value);
    read_reg(ADDR_CONTROL, value);
    if (value !== 32'h1) fail($sformatf("CONTROL reads %h after writes to other addresses", value));

    // busy and CHUNKS over one chunk
    traffic_on = 1;
    wait_result(4);
    read_reg_later(ADDR_STATUS, value);
    if (value[0] !== 1'b1) fail("STATUS.busy is 0 during a chunk");
    poll_mode = 3;
    wait_result(chunk_count * RESULT_BEATS);
    poll_mode = 0;
    read_reg_later(ADDR_STATUS, value);
    if (value !== 32'h0) fail($sformatf("STATUS reads %h when idle", value));
    read_reg(ADDR_CHUNKS, value);
    if (value !== 32'h1) fail($sformatf("CHUNKS reads %h after one chunk", value));
    note($sformatf("registers: %0d accesses, slowest acknowledge %0d edges for a read and %0d for a CONTROL write",
                   host_accesses, host_worst_read, host_worst_control));
  endtask

  task automatic run_scan_func();
    scan_toggle = 1;
    power_up(40.0);
    poll_mode = 3;
    traffic_on = 1;
    wait_result(chunk_count * RESULT_BEATS);
    poll_mode = 0;
    note("scan_func: scan_in toggled every cycle, results checked, scan_out stayed 0");
  endtask

  // cleared before a chunk, in mid-chunk with the next chunk absorbed, and set again
  task automatic run_enable();
    logic [31:0] value;
    longint stopped;
    power_up(40.0);
    write_control(32'h0);
    traffic_on = 1;
    wait_cycles(1000);
    if (col_next != 0 || chal_next != 0) fail("chunk 0 started while enable is 0");
    read_reg(ADDR_STATUS, value);
    if (value[0] !== 1'b0) fail("STATUS.busy is 1 before any chunk");
    write_control(32'h1);

    wait_result(8);
    wait_column(COLUMN_BEATS + 1);
    write_control(32'h0);
    note($sformatf("enable: cleared with chunk 0 at result beat %0d and %0d beats of chunk 1 absorbed",
                   res_next, col_next - COLUMN_BEATS));
    poll_mode = 3;
    wait_result(2 * RESULT_BEATS);
    stopped = cycle;
    wait_cycles(1000);
    if (col_next != 2 * COLUMN_BEATS || chal_next != 2 * CHALLENGES) fail("chunk 2 started while enable is 0");
    poll_mode = 0;
    read_reg(ADDR_STATUS, value);
    if (value[0] !== 1'b0) fail("STATUS.busy is 1 with the core stopped and idle");
    write_control(32'h1);
    wait_column(2 * COLUMN_BEATS + 16);
    wait_challenge(2 * CHALLENGES + 10);
    note($sformatf("enable: chunk 1 ended at cycle %0d with enable 0, chunk 2 started at cycle %0d after enable 1",
                   stopped, t_col_first[2]));
  endtask

  task automatic run_overlap();
    power_up(40.0);
    col_limit = COLUMN_BEATS;
    chal_early = 1;
    traffic_on = 1;
    wait_result(9);
    col_limit = 2 * COLUMN_BEATS;
    wait_result(chunk_count * RESULT_BEATS);
    check_ingress(1, 1, 1);
    note($sformatf("overlap: chunk 0 final beat offered at cycle %0d and taken at %0d, chunk 1 beat 256 accepted at %0d",
                   t_final_offer[0], t_res[0][18], t_col_after[1]));
  endtask

  // minimum-length resets from a random state, then in each cycle of a CONTROL write
  task automatic run_reset_min();
    logic [31:0] value;
    bit done;
    int length;
    power_up(RESET_MIN_NS);
    col_gap_pct = 30;
    chal_gap_pct = 30;
    ready_pct = 70;
    chal_early = 1'($urandom_range(1));
    poll_mode = 2;
    traffic_on = 1;

    wait_cycles(1000 + $urandom_range(3000));
    core_reset_pulse(RESET_MIN_NS);
    wait_cycles(500 + $urandom_range(2000));
    reg_reset_pulse(RESET_MIN_NS);
    wait_cycles(500 + $urandom_range(2000));
    joint_reset_pulse(RESET_MIN_NS);
    wait_core_out_of_reset();
    wait_reg_out_of_reset();
    poll_mode = 0;
    read_reg(ADDR_CONTROL, value);
    if (value[0] !== 1'b1) fail("enable is not 1 after a joint reset");

    // one CONTROL write, request to reg_ack low
    wait_host_idle();
    length = 0;
    fork
      write_control(32'h1);
      begin
        wait (reg_req);
        while (reg_req || reg_ack) begin
          @(posedge reg_clk);
          length++;
        end
      end
    join
    note($sformatf("reset_min: a CONTROL write takes %0d reg_clk cycles", length));

    // a reset in each reg_clk cycle of a write of enable = 0, then an access k cycles after the rise;
    // kinds: joint, core alone, register alone, register alone with reg_req held through it
    for (int kind = 0; kind < 4; kind++) begin
      for (int k = 0; k <= length + 1; k++) begin
        fork
          if (kind == 3) write_control_held(32'h0);
          else write_control(32'h0);
          begin
            wait (reg_req);
            repeat (k) @(posedge reg_clk);
            if (kind == 0) joint_reset_pulse(RESET_MIN_NS);
            else if (kind == 1) core_reset_pulse(RESET_MIN_NS);
            else reg_reset_pulse(RESET_MIN_NS);
          end
        join
        if (kind != 1) begin
          repeat (k % 6) @(posedge reg_clk);
          read_reg(ADDR_CONTROL, value);
        end
        wait_core_out_of_reset();
        wait_reg_out_of_reset();
        read_reg(ADDR_CONTROL, value);
        if (kind == 0 && value[0] !== 1'b1) fail($sformatf("enable reads %b after a joint reset in reg_clk cycle %0d of a CONTROL write", value[0], k));
        if (kind == 3 && value[0] !== 1'b0) fail($sformatf("enable reads %b after a write of 0 held through a register reset in cycle %0d", value[0], k));
        write_control(32'h1);
        read_reg(ADDR_CONTROL, value);
        if (value[0] !== 1'b1) fail($sformatf("enable reads %b after rewriting it (reset kind %0d, cycle %0d)", value[0], kind, k));
      end
    end

    // CHUNKS across a core reset with two chunks ended, reads back to back
    col_gap_pct = 0;
    chal_gap_pct = 0;
    ready_pct = 100;
    wait_result(chunk_count * RESULT_BEATS);
    poll_mode = 1;
    wait_cycles(100 + $urandom_range(3));
    core_reset_pulse(RESET_MIN_NS);
    wait_core_out_of_reset();
    wait_cycles(100);
    poll_mode = 0;
    read_reg_later(ADDR_CHUNKS, value);
    if (value !== 32'd0) fail($sformatf("CHUNKS reads %0d after a core reset", value));
    note($sformatf("reset_min: %0d restarts, %0d register accesses, %0d ended by a register reset",
                   restarts, host_accesses, host_aborts));
  endtask

  // FIRST ACCESS AFTER A RESET
  // Mid-traffic resets of the core alone and of both pins, with the column beat, r_0 and res_ready first seen on
  // edge 0 (held through the reset) or 2 to 7 after the rise and a CONTROL write in the first reg_clk cycle after
  // it. Then register resets with a read and a CONTROL write from reg_clk edge 0 to 5 after the rise, and the two
  // chunks to their end from the last reset.
  task automatic run_first_access();
    logic [31:0] value;
    logic [31:0] written;
    int case_count;
    case_count = 0;
    traffic_on = 1;
    power_up(RESET_MIN_NS);
    note($sformatf("first access: after power-up the first column beat was taken on edge %0d and r_0 on edge %0d after the rise",
                   col_first_edge, chal_first_edge));

    for (int joint = 0; joint < 2; joint++) begin
      for (int seen = 0; seen <= 7; seen++) begin
        if (seen == 1) continue;
        wait_cycles(20 + $urandom_range(200));
        offer_edge = seen;
        written = (case_count % 3 == 2) ? 32'h0 : ((case_count % 3 == 1) ? 32'h3 : 32'h1);
        fork
          if (joint) joint_reset_pulse(RESET_MIN_NS);
          else core_reset_pulse(RESET_MIN_NS);
          begin
            wait (!rst_core_n);
            wait (rst_core_n);
            @(posedge reg_clk);
            if (case_count % 2 == 1) read_reg(ADDR_STATUS, value);
            write_control(written);
            if (case_count % 2 == 0 && host_ack_at > core_rise_at + 18 * 4.0) begin
              fail($sformatf("CONTROL write in the first reg_clk cycle after a core reset acknowledged %0.1f ns after the rise, over 16 cycles",
                             host_ack_at - core_rise_at));
            end
            if (case_count % 2 == 0) read_reg(ADDR_STATUS, value);
          end
        join
        wait_core_out_of_reset();
        while (col_first_due || chal_first_due) begin
          if (enable_off) break;
          @(posedge clk);
        end
        read_reg(ADDR_CONTROL, value);
        if (value[0] !== written[0]) fail($sformatf("CONTROL reads %h after a write of %h in the first cycle after a reset", value, written));
        if (!written[0]) write_control(32'h1);
        note($sformatf("first access: %0s reset, offers seen from edge %0d: column beat taken on edge %0d, r_0 on edge %0d, CONTROL %h written",
                       joint ? "joint" : "core", seen, col_first_edge, chal_first_edge, written));
        case_count++;
      end
    end

    // the register port alone, in mid-traffic
    for (int seen = 0; seen <= 5; seen++) begin
      wait_cycles(20 + $urandom_range(200));
      written = (seen % 2 == 0) ? 32'h3 : 32'h1;
      fork
        reg_reset_pulse(RESET_MIN_NS);
        begin
          wait (!rst_reg_n);
          wait (rst_reg_n);
          repeat (seen) @(posedge reg_clk);
          if (seen % 2 == 0) read_reg(6'(4 * (seen % 4)), value);
          write_control(written);
          if (seen % 2 == 1) read_reg(ADDR_STATUS, value);
          read_reg(ADDR_CONTROL, value);
          if (value[0] !== written[0]) fail($sformatf("CONTROL reads %h after a write of %h just after a register reset", value, written));
        end
      join
      case_count++;
    end

    wait_result(chunk_count * RESULT_BEATS);
    offer_edge = 0;

    // both chunks ended, so CHUNKS moves from 2 to 0 in this last reset
    chunks_reset_reads($urandom_range(5), $urandom_range(3));
    read_reg_later(ADDR_CHUNKS, value);
    if (value !== 32'd0) fail($sformatf("CHUNKS reads %0d after a core reset", value));
    note($sformatf("first access: %0d resets, %0d restarts, %0d register accesses", case_count + 1, restarts, host_accesses));
  endtask

  // CHUNKS ACROSS A CORE RESET
  // With CHUNKS at 2 (Gray 11) a core reset moves two bits at once. CHUNKS is read back to back from reg_clk
  // edge k after the fall, and the fall is in clk phase p of reg_clk.
  task automatic chunks_reset_reads(input int k, input int p);
    logic [31:0] value;
    poll_mode = 0;
    wait_host_idle();
    wait_cycles(100 + $urandom_range(20));
    fork
      core_reset_in_phase(p, RESET_MIN_NS);
      begin
        wait (!rst_core_n);
        repeat (k) @(posedge reg_clk);
        repeat (12) read_reg(ADDR_CHUNKS, value);
      end
    join
    wait_core_out_of_reset();
  endtask

  // Resets with CHUNKS at 2, each after two more chunks, with k = 0 to 5 in turn so that over six resets every
  // reg_clk edge after the fall is read, and the next clk phase every six resets. +events=N sets the number.
  task automatic run_chunks_cross();
    logic [31:0] value;
    power_up(RESET_MIN_NS);
    poll_mode = 3;
    traffic_on = 1;
    for (int event_index = 0; event_index < crossing_events; event_index++) begin
      wait_result((2 * event_index + 2) * RESULT_BEATS);
      chunks_reset_reads(event_index % 6, (event_index / 6) % 4);
      poll_mode = 3;
    end
    poll_mode = 0;
    read_reg_later(ADDR_CHUNKS, value);
    if (value !== 32'd0) fail($sformatf("CHUNKS reads %0d after the last core reset", value));
    note($sformatf("chunks_cross: %0d core resets with CHUNKS at 2", crossing_events));
  endtask

  // WATCHDOG
  longint watchdog_cycles = 200000;

  initial begin : watchdog
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog at %0d cycles: %0d column beats, %0d challenges, %0d result beats accepted",
                   cycle, col_next, chal_next, res_next));
    $display("BENCH FAIL");
    $finish;
  end

  // MAIN
  initial begin : main
    for (int c = 0; c < MAX_CHUNKS; c++) begin
      started[c] = 0;
      early_beats[c] = 0;
      paced[c] = 0;
      t_col_first[c] = 0;
      t_col_last[c] = 0;
      t_col_after[c] = 0;
      t_final_offer[c] = 0;
    end
    for (int f = 0; f < FIELDS; f++) hist_n[f] = 0;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("events=%d", crossing_events));
    if (crossing_events < 1 || 2 * crossing_events > MAX_CHUNKS) begin
      fail($sformatf("+events=%0d: 1 to %0d", crossing_events, MAX_CHUNKS / 2));
      crossing_events = 1;
    end
    model_cross_check();
    case (test)
      "workload": chunk_count = 4;
      "reg_reset", "reset_min", "framing", "overlap", "first_access": chunk_count = 2;
      "backpressure", "core_reset", "enable": chunk_count = 3;
      "chunks_cross": chunk_count = 2 * crossing_events;
      default: chunk_count = 1;
    endcase
    chunks_to_finish = (test == "enable") ? 2 : chunk_count;
    make_chunks(chunk_count, test == "workload" || test == "registers");
    watchdog_cycles = 30000 + 30000 * chunk_count;
    case (test)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "core_reset": run_core_reset();
      "reg_reset": run_reg_reset();
      "reset_min": run_reset_min();
      "framing": run_framing();
      "registers": run_registers();
      "scan_func": run_scan_func();
      "enable": run_enable();
      "overlap": run_overlap();
      "first_access": run_first_access();
      "chunks_cross": run_chunks_cross();
      default: fail($sformatf("unknown test %s", test));
    endcase
    traffic_on = 0;
    poll_mode = 0;
    wait_cycles(20);
    if (res_next != chunks_to_finish * RESULT_BEATS) begin
      fail($sformatf("%0d of %0d result beats seen", res_next, chunks_to_finish * RESULT_BEATS));
    end
    note($sformatf("register reads checked: %0d against reset values, %0d after a CONTROL write, %0d STATUS in the copy window",
                   reads_reset_values, reads_after_write, reads_windowed));
    if (sync_models > 0 || multiplier_gates > 0) begin
      note($sformatf("probes: %0d synchronizers with the metastability model (%0d of CHUNKS), %0d bits resolved late; %0d multiplier gates watched, %0d gated edges, %0d idle cycles",
                     sync_models, chunks_sync_models, late_bits, multiplier_gates, gated_edges, idle_cycles));
    end else begin
      note("probes: none bound, the run saw the ports only");
    end
    note($sformatf("%s: %0d chunks checked in %0d cycles, %0d register accesses, %0d errors",
                   test, chunks_to_finish, cycle, host_accesses, errors));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
