Store release at the final fold (release 1.4)
=============================================

Release 1.4 mends a stall of the column stream. The sequencer gave the data store back to the packer only
after the chunk's final beat had been accepted at the result port, so a receiver that held res_ready low held
col_ready low with it: at beat 256 of a chunk absorbed early, and after 256 beats of a chunk that started on an
empty packer. The interface promises the store back at the final fold. Every configuration carries the mend,
so A0, the 1.2 GHz grade and the compact derivative's base layers were laid out again, B0's ECO and the metal
stepping's ECO ran again on the new databases, and all five were signed off again.

Cause and fix
-------------

The sequencer raised pack_start in STEP_START, which follows STEP_RETIRE, which waits for final_accepted. The
final beat's T[0] and A[0] stand in the sumcheck engine's held registers, so the store is free once the final
fold has landed. The fix came in two steps:

- Commit a0ceb02 moved pack_start and the store's owner to sumcheck_done, latched pack_done in any step, and
  replaced the sequencer's current and next chunk flags by a count of chunks started at the column port and not
  retired (up to three: one waiting to retire, one packed, one partly absorbed), for STATUS.busy and the enable
  rules. The count was needed because an earlier grant lets a third chunk start, which the two flags lost (busy
  then read 0 with a chunk started).
- The review of that change (design review, S1) found that sumcheck_done came only when the final beat entered
  the result port. With early challenges and beat 16 held, the result port's buffer is full, the final fold is
  done, and the store still waited: chunk 1, offered 100 cycles after rho_10, stopped for 2,672 cycles after
  256 beats. Commit a41cc3e gives done with the final fold's last landing.

Tests
-----

The ingress run (tb/rsu_ingress_tb.sv, RSU testbench notes, ingress run) was written for this from the
interface specification. It ran on three RTL versions:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Case
     - Before (parent of a0ceb02)
     - a0ceb02
     - Mended (a41cc3e)
   * - 1, beat 256 after the final beat's first offer (bound 160)
     - E + 1,005 (FAIL)
     - E + 3
     - E + 3
   * - 2, 512 beats from an empty packer
     - 1,382 cycles, 2 stalls (FAIL)
     - back to back
     - back to back
   * - 5, early challenges, beat 16 held
     - not run
     - stopped 2,572 cycles after 256 beats (FAIL)
     - back to back

The locked testbench's twelve runs pass on the mended RTL with chunk_cycles 22,741 and a round overhead of 9,
as before. The erratum run passes on it; its measured figures moved with the earlier grant (design review,
S2).

Layouts
-------

Three layout runs failed before the ones signed off:

- The first A0 layout of the mended netlist (a0ceb02) ended the repaired global route with one vertical M3 edge a
  track over capacity, at (196.1, 80.9) um, inside the first gcell column of the inner weight column's pin edge.
  M3 at a cut of 0.30 in place of 0.35 (as in the grade) moved it to (197.2, 11.4) um on the same edge, on the
  netlist of a41cc3e. The cut went back to 0.35, and A0 and the grade now start detailed routing with up to eight
  single-track edges, as the compact derivative does. The signed-off A0 started with one (horizontal) and its
  router ended with 0 violations.
- The same run sized A0's outline from the larger netlist (262.764 x 210.330 um), and the grade, which takes
  A0's pins into its fixed outline, stopped in global routing with clk outside its die. A0 now keeps the outline
  of the RTL freeze (762 rows of 4,766 sites, 262.764 x 210.060 um); its starting utilization is 56.05%.
- The stepping's connection stage named three base gates by their synthesis names, which the new netlist does
  not have. It now finds each as the driver of a named flop's D pin and checks its kind. Its first run stopped on
  the pattern for the kind (an underscore after the size letter).
- The grade's first sign-off failed hold at FF in both modes on six ends fed by col_data: skid_data[114]
  (-2.07 ps), [238], [113], [120], [23] and out_data[131] (-0.12 ps), 6.4 ps in all. The mend on routes had read
  them 3 to 5 ps better, because it reads the constraints before the parasitics, so the mean clock arrival that
  the port delays count from is taken without wires (140.75 ps against 137.79 ps at FF for skid_data[114]):

  ::

      hold/func/FF  -0.002068 ns (at least 0), col_data[114] to u_packer.u_ingress.skid_data[114]$_DFFE_PP_/D;
                    6 of 32589 endpoints miss, by 0.006401 ns in all

  A stage after the mend (flow/port_hold_trim.tcl) now reads the fast corner alone with the parasitics first,
  and slows the cells of each port-launched path under 2 ps by one threshold flavour at a time. It swapped 52
  cells (port buffers, the skid's AO32 gates, three hold buffers) and moved none. Timed with sign-off's own
  parasitics before the second sign-off, the worst hold at FF was +0.71 ps and the worst setup at SS +8.70 ps
  (8.73 ps before). Its own extraction reads these ends up to about 3 ps apart from sign-off's in either
  direction, so it lifts some ends that sign-off had passed.
- The base's first sign-off failed hold at FF by up to 0.44 ps on three col_data ends into the ingress output
  register. The trim found no slower flavour on those paths (all RVT), and read them at +1.9 ps. The
  derivative's mend now keeps 8 ps at port ends by its own reading, where the column inputs' 100 ps of setup
  lets each end take a mend cell: 55 port ends took one, and the trim after it found none left under 5 ps. The
  base then signed off with +4.6 ps at FF (col_data[31], in both modes).
- The stepping's first run on the first base failed slew at skid_data[256]'s QN (171 ps, 12 pins), since that
  flop stands 60 um down the strip from the register port's cluster in this base. The connection stage now
  drives that wire from the nearest spare buffer. On the second base the stepping's sign-off then failed slew on
  another net, by 10 ps: the spare AND2 taps the inverted port_count[8], which drives 11 other loads, from the
  sequencer's cluster 24 um away (120.1 ps at spare_sequencer_7/A against 110, 8 pins). A placement estimate
  of each candidate on the base's database (wire load from the cells' places, M3 wires, SS) read every x1
  driver of port_count[8] at 114 to 120 ps with that wire: the AND2 as it was (116.6 ps, 120.1 ps in sign-off),
  a NOR2 of port_count[8]'s QN and the OR3 (120.0 ps at the QN, an SDFHx1 with four loads), a NOR2 of the
  counter's AO32 and the OR3 (117.0 ps), and the tag gate's own output (114.5 ps). Only port_count[8]'s D, an
  AO32 with one load, read 88.0 ps, with the OR3 at 96.6 ps. The connection stage (commit 93ebfdb) now takes
  port_at_last as the NOR of the OR3 and port_count[8]'s D, which is the inverse of port_count[8] when the OR3
  is low, and 0 in reset, where the error gate's B1 blocks the set. The stepping's second sign-off on that base
  passed, with the base's worst slew, 106.5 ps, and its equivalence check (with scan_en = 0), gate-level runs
  and the own checks' erratum and ingress runs on the final netlist passed.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Configuration
     - Release 1.3
     - Release 1.4
     - Figures of release 1.4 (setup SS, hold FF, area)
   * - A0
     - SIGNOFF PASS (release 1.2's run)
     - SIGNOFF PASS, 29 passed; own checks PASS
     - +57.8 ps, +0.7 ps (shift, scan_in[7]), 14,237 um2
   * - B0
     - SIGNOFF PASS (release 1.2's run)
     - SIGNOFF PASS, 30 passed; own checks PASS
     - +57.8 ps, +5.8 ps, 14,299 um2; 821 cells added, 687 resized, 12 moved
   * - 1.2 GHz grade
     - SIGNOFF PASS (release 1.2's run)
     - SIGNOFF PASS, 29 passed (second layout); own checks PASS
     - +8.7 ps, +0.7 ps (col_data[238]), 15,238 um2
   * - compact base layers
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 passed (second layout); own checks PASS
     - +98.9 ps, +4.6 ps (col_data[31]), 14,690 um2
   * - metal stepping
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 passed (second connection script); frozen 0 changes; own checks PASS
     - +98.9 ps, +4.6 ps, the base's area; 8 spares, 21 nets rerouted

Not run in this release: the release build from a clean checkout (review finding M2).
