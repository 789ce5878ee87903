// SYNCHRONIZER MODEL
// Bound to every rsu_sync. Where a bit of d changed after the previous clock edge, the first stage takes the
// old or the new value at random, as a flop that went metastable would resolve, and the second stage sees the
// new value one edge later. A simulation runs one phase of two asynchronous clocks, so a change anywhere in the
// period stands for one that met the capture window in another phase. +sync_window_ns=W narrows that to changes
// within W ns of the edge, and +metastability=TEXT keeps the model on only where the instance path holds TEXT
// (off for none). +sync_resolve=split takes the worst case instead of a random one: the changed bits resolve
// old and new in turn, so a change of two or more bits is always seen mixed for one edge, and a single bit late.
module rsu_tb_metastability #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic [WIDTH-1:0] d
);
  timeunit 1ns;
  timeprecision 1ps;

  string path;
  bit on = 1;
  bit split = 0;
  real window_ns = 0.0;
  logic [WIDTH-1:0] d_last;
  logic [WIDTH-1:0] previous;              // d at the previous edge
  logic [WIDTH-1:0] now;
  logic [WIDTH-1:0] mix;
  real changed_at [WIDTH];

  function automatic bit holds(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1;
    end
    return 0;
  endfunction

  initial begin
    string select;
    string resolve;
    path = $sformatf("%m");
    if ($value$plusargs("metastability=%s", select)) on = select != "off" && holds(path, select);
    if ($value$plusargs("sync_resolve=%s", resolve)) split = resolve == "split";
    void'($value$plusargs("sync_window_ns=%f", window_ns));
    for (int i = 0; i < WIDTH; i++) changed_at[i] = 0.0;
    if (on) begin
      rsu_tb.sync_models++;
      if (holds(path, "u_chunks_cross")) rsu_tb.chunks_sync_models++;
    end
  end

  always @(d) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] !== d_last[i]) changed_at[i] = $realtime;
    end
    d_last = d;
  end

  always @(posedge clk) begin
    bit resolve;
    int changed;
    now = d;
    mix = now;
    resolve = 0;
    changed = 0;
    if (on) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (!$isunknown({now[i], previous[i]}) && now[i] != previous[i]
            && (window_ns <= 0.0 || $realtime - changed_at[i] <= window_ns)) begin
          resolve = 1;
          if (split ? changed % 2 == 0 : $urandom_range(1) == 1) begin
            mix[i] = previous[i];
            rsu_tb.late_bits++;
          end
          changed++;
        end
      end
    end
    previous = now;

    // stage1 of the bound rsu_sync, after the flop has taken d
    if (resolve) begin
      #0.001;
      force rsu_sync.stage1 = mix;
      release rsu_sync.stage1;
    end
  end

endmodule

bind rsu_sync rsu_tb_metastability #(
  .WIDTH(WIDTH)
) metastability (
  .clk(clk),
  .d(d)
);

// MULTIPLIER CLOCK GATES
// The clock gates cover the two GF(2^128) multipliers when they are idle. Each gated clock must have no rising
// edge while the testbench sees its unit idle (rsu_tb.sumcheck_idle and rsu_tb.expander_idle, from the port
// events), nor while the gate's enable is low. Both are sampled in the low phase of clk, when the gate's latch
// is open, and nothing is judged before the first reset has acted.
module rsu_tb_gate_watch;
  timeunit 1ns;
  timeprecision 1ps;

  bit sumcheck_idle;
  bit expander_idle;
  logic sumcheck_enable;
  logic expander_enable;

  initial rsu_tb.multiplier_gates = 2;

  always @(negedge rsu_tb.clk) begin
    sumcheck_idle = rsu_tb.sumcheck_idle;
    expander_idle = rsu_tb.expander_idle;
    sumcheck_enable = rsu_tb.dut.u_sumcheck.multiplier.pipeline_gate.enable;
    expander_enable = rsu_tb.dut.u_expander.multiplier.pipeline_gate.enable;
  end

  always @(posedge rsu_tb.dut.u_sumcheck.multiplier.pipeline_gate.gclk) begin
    if (rsu_tb.core_live) begin
      rsu_tb.gated_edges++;
      if (sumcheck_enable !== 1'b1) rsu_tb.fail($sformatf("sumcheck multiplier clock rose with its gate enable %b", sumcheck_enable));
      if (sumcheck_idle) rsu_tb.fail("sumcheck multiplier clock rose while the sumcheck engine is idle");
    end
  end

  always @(posedge rsu_tb.dut.u_expander.multiplier.pipeline_gate.gclk) begin
    if (rsu_tb.core_live) begin
      rsu_tb.gated_edges++;
      if (expander_enable !== 1'b1) rsu_tb.fail($sformatf("expander multiplier clock rose with its gate enable %b", expander_enable));
      if (expander_idle) rsu_tb.fail("expander multiplier clock rose while the weight expander is idle");
    end
  end

endmodule

bind rsu_tb rsu_tb_gate_watch gate_watch ();
