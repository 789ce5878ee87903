RSU testbench
=============

The testbench (tb/rsu_tb.sv) drives the RSU at its ports only, as the RSU interface specification describes
them, and checks every result beat against its own SystemVerilog reference model (tb/rsu_ref_pkg.sv). It was
written from the two specifications and not from the RTL. It uses no DPI, writes no files and does not look
inside the design, so it runs unchanged on the RTL and on netlists. Each run first checks the reference model
against the Python model's known answers in tests/cases (GF(2^8) and GF(2^128) products and one whole chunk),
and a run passes when its last line is BENCH PASS.

A third file, tb/rsu_tb_probes.sv, does look inside the RTL. It models metastability at every synchronizer and
watches the clocks of the two multiplier gates (see the probe build below). Sign-off runs the testbench from
design.json without it, because the sign-off rules keep the bench out of the design (its design check fails a
bench that binds into the design), and the netlists that it simulates are flattened and keep none of these
instances. The file list tb/rsu_tb.f includes it, so the four-state simulator always runs with the probes.

Checks
------

These checks are on in every run.

- Each accepted result beat is compared with the model, res_last must be 1 on beat 18 of a chunk only, and an
  offered beat must stay on res_data until it is taken.
- r_0 of a chunk must not be accepted before the previous chunk's final beat, and no chunk may have its 257th
  column beat accepted before rho_10 of the chunk ahead of it.
- While enable is 0 (from the reg_ack of a write of 0), no first beat of a chunk that has not started is
  accepted on either stream.
- The bench counts clock edges from each reset pin edge. From the 4th edge after the fall until the release,
  col_ready, chal_ready, res_valid and reg_ack must be 0 and no transfer may complete.
- After a core reset the senders restart at the oldest chunk without a final beat, and that chunk's 19 beats
  are checked again.
- Every register read is checked against a history of the core fields (enable, framing_error, busy,
  core_in_reset and CHUNKS) as the port events set them. The value read must have been held at some time in the
  24 ns copy window, widened by the 8 cycles that framing_error may lag its beat. Reads from 30 ns after a core
  reset's fall show the reset values, and a read after a CONTROL write shows the written enable.
- reg_ack must rise within 4 reg_clk cycles for a read and within 16 for a CONTROL write, and fall within 4.
  A request raised while the register logic may still be in reset (up to 20 ns after rst_reg_n rises) counts
  from the first edge after those 20 ns.
- After a core reset the packer and the challenge buffer are empty and enable is 1. From 5 ns after
  rst_core_n rises, an offered first column beat and r_0 must be taken at the first edge, until the first of
  each has been taken. A CONTROL write in flight or a write of enable = 0 turns this check off until the next
  reset.
- After reset no control output is unknown, res_data is known while res_valid is 1, and scan_out stays 0.
- A watchdog ends a run after 30,000 cycles plus 30,000 per chunk with BENCH FAIL.

Runs
----

All eleven runs pass in Verilator and in the four-state simulator (with the probes in the latter). Together they
take about 5.5 s in Verilator, well inside the 40 s that the mutant and gate-level checks repeat. The times
below are those of the sign-off bench check. On the final netlist the gate-level check takes 14 s for
first_access and up to 30 s for the longest runs (workload and core_reset).

.. list-table::
   :header-rows: 1
   :widths: 16 8 62 14

   * - Run
     - Chunks
     - Stimulus
     - Verilator
   * - workload
     - 4
     - columns every cycle, each challenge in the cycle after the beat that it depends on, slow STATUS and
       CHUNKS polling. Prints the three FIGURE lines, checks 4P + 14 for every rho and 512 beats back to back
       from an empty packer
     - 0.7 s
   * - backpressure
     - 3
     - 40% gaps on columns and challenges, res_ready at 50%, challenges offered early in chunk 0 and the
       evaluation point paced in chunks 1 and 2 (below)
     - 0.5 s
   * - core_reset
     - 3
     - core resets during a sumcheck with the next chunk absorbed and a beat waiting, in each reg_clk phase with
       CHUNKS non-zero, against CONTROL writes, with CHUNKS read back to back
     - 0.7 s
   * - reg_reset
     - 2
     - register resets with the core stopped and an error pending, a read held through the reset, an access in
       the first cycle after it
     - 0.4 s
   * - reset_min
     - 2
     - 32 ns resets alone and together at random points of stalled traffic, and in each reg_clk cycle of a
       CONTROL write
     - 0.5 s
   * - framing
     - 2
     - col_last on a wrong beat and missing, clears back to back against new errors
     - 0.4 s
   * - registers
     - 1
     - every byte address read and written, CONTROL values, busy and CHUNKS over one chunk
     - 0.4 s
   * - scan_func
     - 1
     - scan_in toggled every cycle in func
     - 0.2 s
   * - enable
     - 3
     - enable cleared before a chunk and in mid-chunk with the next chunk absorbed, then set again
     - 0.8 s
   * - overlap
     - 2
     - the next chunk's columns during the sumcheck, with the 256-beat limit and both gaps enforced
     - 0.4 s
   * - first_access
     - 2
     - an access in the first cycle after each reset ends (below), then a core reset that moves CHUNKS from 2
       to 0 with CHUNKS read back to back
     - 0.6 s

Ingress run
~~~~~~~~~~~

The ingress run (tb/rsu_ingress_tb.sv, make ingress-a0, ingress-step, and ingress and ingress-gate in every
configuration's own checks) is a bench of its own beside the locked testbench, written from the interface
specification. It takes columns every cycle and, except in case 5, each challenge in the cycle after the beat
that it depends on, and holds result beats as follows.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Case
     - Stimulus and check
   * - 1
     - chunk 1's beats 0 to 255 absorbed, chunk 0's final beat held 1,000 cycles. Beat 256 within 160 cycles of
       the final beat's first offer, then at most one gap of 140 cycles
   * - 2
     - chunk 1 first offered 5 cycles after chunk 0's final beat is first offered, that beat held 1,000 cycles.
       All 512 beats back to back
   * - 3
     - five chunks with random holds of hundreds to thousands of cycles, longest on final beats, STATUS and
       CHUNKS read throughout against the port events (24 ns copy window, 8 ns lag)
   * - 4
     - a 200 ns core reset with chunk 0's final beat waiting, chunk 1 packed and 256 beats of chunk 2 absorbed,
       then the restart of the interface specification
   * - 5
     - every challenge offered early and result beat 16 of chunk 0 held 3,000 cycles, so that beats 16 and 17
       fill the result port and the final beat waits in the engine. Chunk 1 is first offered 200 cycles after
       rho_10 is accepted, past the 70 cycles that rounds 8 to 10 can take (30 + 22 + 18, with rho_9 still in
       the buffer). All 512 beats back to back

In every case each result beat is checked against the reference model, each folding challenge accepted after
the beat that it depends on against 4P + 14 cycles to the first offer of the beat that it produces, and the ID
register against the part's revision.
On the RTL before the store release (the parent of commit a0ceb02) the run fails: beat 256 came 1,005 cycles
after the final beat's first offer in case 1, and the 512 beats of case 2 took 1,382 cycles. On the RTL of
a0ceb02, which released the store when the final beat entered the result port, case 5 fails (chunk 1 stopped
2,572 cycles after 256 beats). On the mended RTL beat 256 comes 3 cycles after the first offer and cases 2 and 5
run back to back. The run also failed on copies of the RTL with busy read as 0, CHUNKS bit 0 cleared and a
final-beat data bit flipped.

Its limits: three chunks in flight are reached and reported (3,052 cycles in case 3) but not required, since the
interface does not promise them; the core reset is one 200 ns pulse at one phase, not the 32 ns minimum in every
phase; challenges are offered early only in case 5; and the statements for fewer than 256 absorbed beats and for sender
pauses are not exercised, because columns come every cycle.

Evaluation point pacing
~~~~~~~~~~~~~~~~~~~~~~~

The weight expander issues one product a cycle and starts round k of the W build when r_k arrives, while the
store writes of round k-1 are still in flight. Its bank checks must then hold back a read that would meet a
write on the same bank. Random gaps reach that case only rarely, so in chunks 1 and 2 of the backpressure run
r_k is accepted 2^(k-1) + d cycles after r_(k-1). Rounds 4, 6 and 8 take d = 1 to 6 over the two chunks, and
every other round waits 20 cycles more, so that the pipeline is empty before the next test round. The run
reports how many paced challenges were accepted in their planned cycle (all 18 in each run we made).

With the check for the expander's first write removed from its bank test, the read of round 4 at d = 3 is lost
and all 19 beats of chunk 1 are wrong. The run failed on that change and passes on the design.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface specification lets a ready rise in the first cycle after its logic leaves reset, 2 to 5 ns after
rst_core_n rises and 8 to 20 ns after rst_reg_n rises, and a beat or request taken in that cycle is handled
normally. The first_access run puts an access at every port into that cycle and the cycles around it.

- Core alone and both pins together, in mid-traffic: the first column beat of the restarted chunk, its r_0 and
  res_ready = 1 are first seen on clk edge 0 (held through the reset) or on edge 2 to 7 after the rise. The
  beat and r_0 must be taken by the first edge after 5 ns (the check above), and the chunk's results are
  checked when it is run to its end after the last of these resets. res_valid must stay 0 until a result
  exists.
- In the first reg_clk cycle after rst_core_n rises, a CONTROL write (enable 1, enable 1 with clear_error, or
  enable 0 in turn) or a STATUS read, with the other one next. A write must be acknowledged within 16 reg_clk
  cycles of the rise, and CONTROL must then read back the written enable.
- Register reset alone, in mid-traffic: a read, a CONTROL write and a read back, with the first request raised
  on reg_clk edge 0 to 5 after the rise. The acknowledge bounds count from the release (above), and the reads
  must return the current core values.

Power-up is a joint reset with the column beat and r_0 held through it. The run reports on which edge each
first beat was taken. When offered early, the beat and r_0 are taken on edge 5 or 6 after the rise (4.5 or 5.5 ns
after a core reset, the later edge when the first synchronizer stage resolves late in the probe build).

1.2 GHz grade
-------------

The grade's sign-off (signoff/rsu_1200.toml) runs the same bench, unchanged, on the same RTL, with clk at
0.833 ns (+period_ns=0.833 from designs/rsu_1200.json). In its first whole run all eleven runs passed on the
RTL and on both netlists (gatesim 22 of 22), line and branch coverage were 99.5% and 99.1%, and the mutant draw
was A0's with the same result: 30 of 30, and 17 of 20 in control logic, with the three survivors of A0 (92, 99 and 105, and 94, 99 and 106 in the draw on the RTL of release 1.4).
The bench's own bounds in ns (reset release, copy window) held at the shorter period. No test was added for the
grade, since it changes no RTL.

Probe build
-----------

tb/rsu_tb_probes.sv is compiled only through tb/rsu_tb.f, which the four-state simulator reads. Verilator builds
the same list in about 30 s and runs it with::

    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
        --Mdir build/probes --top-module rsu_tb -f tb/rsu_tb.f
    build/probes/Vrsu_tb +test=chunks_cross +sync_resolve=split

Each run of design.json then takes the probes with no plusarg. A run prints one NOTE line with what the probes
found, and a run without them says that none were bound.

- Metastability model. A module bound to every rsu_sync instance (nine in the RTL). Where a bit of d changed
  after the previous edge of the synchronizer's clock, the first stage takes the old or the new value at
  random, by force and release after the edge, and the second stage sees the new value one edge later. A
  simulation runs one phase of the two asynchronous clocks, so a change anywhere in the period stands for one
  that met the capture window in another phase. The plusargs are +metastability=TEXT (on only where the
  instance path holds TEXT, off for none), +sync_window_ns=W (only changes within W ns of the edge, 1.0 for the
  crossing bound of the specification) and +sync_resolve=split (the changed bits resolve old and new in turn,
  so a change of two or more bits is always seen mixed for one edge and a single bit late). With the model on,
  a transfer may complete on the 4th edge after a fall, as the specification allows, and the testbench moves
  its reset window by one edge.
- Multiplier clock gates. The clock gates cover the two GF(2^128) multipliers when idle. The testbench keeps
  two idle flags from the port events: the sumcheck engine is idle until all eight tensor beats of the oldest
  chunk have been taken, and the weight expander before r_0 and after the round 1 beat, both from 4 cycles
  after a final beat or a core reset. The watch takes u_sumcheck.multiplier.pipeline_gate and
  u_expander.multiplier.pipeline_gate by hierarchy, and their gated clocks must have no rising edge while the
  flag is set or while the gate's enable is low, both sampled in the low phase of clk.
- The chunks_cross run, used only here, makes CHUNKS 2 (Gray 11) and resets the core six times, once after
  every two chunks, with CHUNKS read back to back from reg_clk edge k = 0 to 5 after the fall. With
  +sync_resolve=split the reset's two-bit change is seen mixed at one edge, and over the six resets every edge
  after the fall is read. The agreement filter must keep the mixed value out of CHUNKS. +events=N sets the
  number of resets (at most 8). It takes 2.2 s in Verilator.

All eleven runs and chunks_cross pass in the probe build in Verilator with random resolution (seeds 1 to 5), with
+sync_resolve=split (seeds 1 to 5) and with +sync_window_ns=1.0 (seeds 6 and 7), and in the four-state simulator
with random resolution and with +sync_resolve=split.

Checks seen to fail
-------------------

We applied each change below to a copy of the RTL outside the repository and ran the testbench on it in
Verilator. The design passes every run.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Change
     - Build, run
     - First message
   * - sumcheck multiplier gate enable held on (sign-off mutant 106, 105 before release 1.4)
     - probe, registers
     - sumcheck multiplier clock rose while the sumcheck engine is idle
   * - expander multiplier gate enable held on
     - probe, registers
     - expander multiplier clock rose while the weight expander is idle
   * - clock gate wrapper passing clk through
     - probe, registers
     - sumcheck multiplier clock rose with its gate enable 0
   * - CHUNKS agreement filter taken out (sign-off mutant 99)
     - probe, chunks_cross with +sync_resolve=split
     - CHUNKS read of 0c gave 00000001: not a count held in the copy window (at the 4th reset, k = 3)
   * - column and challenge skids keep ready low for three cycles after reset
     - sign-off, first_access
     - column beat 0 offered 5.5 ns after rst_core_n rose and not taken
   * - core acknowledges CONTROL writes only 80 cycles after a core reset
     - sign-off, first_access
     - CONTROL write in the first reg_clk cycle after a core reset acknowledged 99.3 ns after the rise, over 16
       cycles
   * - core drops a CONTROL write taken in its first 40 cycles after a core reset
     - sign-off, first_access
     - CONTROL reads 00000001 after a write of 00000000 in the first cycle after a reset
   * - register port deaf to reg_req for 8 cycles after its reset
     - sign-off, first_access
     - reg_ack for an access to 08 rose 7 reg_clk cycles after reg_req was seen, over 4

With random resolution instead of split, chunks_cross caught the missing filter in 2 of 8 seeds, because the two
bits split in only half of the resets and only one read start of the six meets the mixed sample.

Known limits of the testbench
-----------------------------

The sign-off mutant check (bench, coverage and mutants run with the first_access run added) catches 30 of 30
drawn mutants and 17 of 20 control mutants, the same as before, and leaves three control-logic mutants alive.
It runs the testbench of design.json on a flattened netlist of each mutant, where the bench sees only the
ports. For each of the three we applied the change to a copy of the RTL and compared the port traces (every
output at every clk edge) of the eleven runs and chunks_cross, without the probes, with those of the design.
They were identical, except that without the agreement filter one CHUNKS read in chunks_cross returns the new
count 0 where the design still returns 2, which the copy window allows.

- **Grant after a core reset** (rtl/rsu_sequencer.sv, reset branch, reset value of pack_start). With a reset
  value of 1 the packer's data store grant rises one cycle earlier after every core reset. The sequencer
  raises pack_start in the first cycle after reset anyway, so the grant differs only in that one cycle. The
  packer reads the grant only once a transpose half is full (128 beats) or 256 beats are held, and both are
  cleared by the same reset. The first_access run offers a column beat, r_0, res_ready and register accesses
  in each of the first cycles after every kind of reset, and its port trace is the same with the change. Every
  run also passes in the probe build with the change. No test at the ports can see it.
- **CHUNKS agreement filter** (rtl/rsu_gray_cross.sv, the gray_seen == gray_last test). With the test held
  true the register side takes every synchronized sample. In a zero-delay simulation all bits of the Gray count
  change on one clk edge and are captured together, so a sample never mixes two counts, and the change only
  brings a new count to CHUNKS one reg_clk cycle sooner, which the 24 ns copy window allows. The probe build's
  metastability model splits the bits and chunks_cross then catches it (above), but sign-off cannot run the
  model, and its mutant netlist has no synchronizer instance to bind it to.
- **Sumcheck multiplier clock gate** (rtl/rsu_gf128_mul.sv, gate enable in_valid | valid_1 | valid_2, in the
  sumcheck instance). With the enable held on, the pipeline registers load in every cycle while the engine is
  idle. The products are used only with out_valid, which comes from reset flops outside the gate, so results,
  handshakes and cycle counts are unchanged. It costs only clock power. The probe build's gate watch catches it
  in every run, but sign-off cannot run the watch.
