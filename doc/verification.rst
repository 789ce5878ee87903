RSU testbench
=============

The testbench (tb/rsu_tb.sv) drives the RSU at its ports only, as the RSU interface specification describes
them, and checks every result beat against its own SystemVerilog reference model (tb/rsu_ref_pkg.sv). It was
written from the two specifications and not from the RTL. It uses no DPI, writes no files and does not look
inside the design, so it runs unchanged on the RTL and on netlists. Each run first checks the reference model
against the Python model's known answers in tests/cases (GF(2^8) and GF(2^128) products and one whole chunk),
and a run passes when its last line is BENCH PASS.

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
- After reset no control output is unknown, res_data is known while res_valid is 1, and scan_out stays 0.
- A watchdog ends a run after 30,000 cycles plus 30,000 per chunk with BENCH FAIL.

Runs
----

All ten runs pass in Verilator and in the four-state simulator. Together they take about 6.6 s in Verilator
(the build takes about 28 s on two threads), well inside the 40 s that the mutant and gate-level checks repeat.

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
     - 1.1 s
   * - backpressure
     - 3
     - 40% gaps on columns and challenges, res_ready at 50%, challenges offered early in chunk 0 and the
       evaluation point paced in chunks 1 and 2 (below)
     - 0.8 s
   * - core_reset
     - 3
     - core resets during a sumcheck with the next chunk absorbed and a beat waiting, in each reg_clk phase with
       CHUNKS non-zero, against CONTROL writes, with CHUNKS read back to back
     - 1.1 s
   * - reg_reset
     - 2
     - register resets with the core stopped and an error pending, a read held through the reset, an access in
       the first cycle after it
     - 0.6 s
   * - reset_min
     - 2
     - 32 ns resets alone and together at random points of stalled traffic, and in each reg_clk cycle of a
       CONTROL write
     - 0.7 s
   * - framing
     - 2
     - col_last on a wrong beat and missing, clears back to back against new errors
     - 0.6 s
   * - registers
     - 1
     - every byte address read and written, CONTROL values, busy and CHUNKS over one chunk
     - 0.3 s
   * - scan_func
     - 1
     - scan_in toggled every cycle in func
     - 0.3 s
   * - enable
     - 3
     - enable cleared before a chunk and in mid-chunk with the next chunk absorbed, then set again
     - 0.6 s
   * - overlap
     - 2
     - the next chunk's columns during the sumcheck, with the 256-beat limit and both gaps enforced
     - 0.5 s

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

Known limits of the testbench
-----------------------------

The sign-off mutant check leaves three control-logic mutants that no port test can catch. For each we applied
the change to a copy of the RTL and compared the port traces of all ten runs cycle by cycle with those of the
design. They were identical. The grant and the clock gate cannot change a port under any stimulus, and the
filter can only make a read of CHUNKS newer, which the specification allows.

- **Grant after a core reset** (rtl/rsu_sequencer.sv, reset branch, reset value of pack_start). With a reset
  value of 1 the packer's data store grant rises one cycle earlier after every core reset. The sequencer
  raises pack_start in the first cycle after reset anyway, so the grant is the same from the second cycle on.
  Nothing reads the grant before a transpose half is full or 256 beats are held, which takes at least 128
  beats. The change has no effect at the ports, and the bench has nothing to observe.
- **CHUNKS agreement filter** (rtl/rsu_gray_cross.sv, the gray_seen == gray_last test). With the test held
  true the register side takes every synchronized sample. In a zero-delay simulation all bits of the Gray count
  change on one clk edge and are captured together, so a sample never mixes two counts. The only change is that
  a new count reaches CHUNKS one reg_clk cycle sooner (11.8 ns after the core count changes instead of 15.8 ns).
  Both are inside the 24 ns copy window, which bounds how old a read may be and not how new. The filter matters
  only when the bits reach a reg_clk edge with skew inside the 1.0 ns crossing bound, or go metastable, and a
  zero-delay simulation cannot produce either.
- **Sumcheck multiplier clock gate** (rtl/rsu_gf128_mul.sv, gate enable in_valid | valid_1 | valid_2, in the
  sumcheck instance). With the enable held on, the pipeline registers load in every cycle while the engine is
  idle. The products are used only with out_valid, which comes from reset flops outside the gate, so results,
  handshakes and cycle counts are unchanged. It costs only clock power, which the bench does not measure.
