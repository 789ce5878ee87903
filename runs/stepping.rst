Metal stepping of the compact derivative
========================================

rsu_compact_m1 is the first metal stepping of the compact derivative (RSU specification, metal stepping). It
carries E1's fix, the framing error judged at the column port, and revision 0x02 in the ID register, made by
rewiring spare cells of the base layers in metal alone. This record covers the ECO in this build on base 3, the
base's routed database from the flow of commit 60d889f (compact derivative run record, release 1.3), with the
connection script of commit 0b0784e. That script is the second assignment of spares. The first, in the
connection script of commit 00d5614, took E1's gates from the ingress cluster and failed sign-off on slew
(failed runs, below).

The stepping ran four times, on three layouts of the base:

.. list-table::
   :header-rows: 1
   :widths: 6 30 12 52

   * - Run
     - Assignment
     - Base
     - Result
   * - 1
     - first (ingress cluster)
     - base 1
     - full sign-off failed electrical, 47 pins over 110 ps at SS; stopped after gatesim
   * - 2
     - second (register and sequencer clusters, BUFx2 on the long wire)
     - base 1
     - signoff --only slack,electrical passed: setup +48.9 ps, hold +4.4 ps, 13 of 13 electrical items
   * - 3
     - second
     - base 2
     - full sign-off started, and stopped when base 2's own hold-reserve check read 6.98 ps
   * - 4
     - second
     - base 3
     - full sign-off SIGNOFF PASS with 30 checks passed, own checks PASS

Spare plan and what the stepping used
-------------------------------------

The base carries 14 clusters with 189 spare cells and one tie cell each (the base's spare report): 7 clusters
of 16 cells in the port strips and over the packer and the sequencer, and 7 of 11 cells over the data and
weight stores, the array, the expander and the sumcheck engine. The stepping takes each gate from the cluster
beside the logic that feeds it:

.. list-table::
   :header-rows: 1
   :widths: 20 18 12 50

   * - Cluster
     - Place (um)
     - Spares used
     - Cells
   * - register
     - 4.28, 192.78
     - 3 of 16
     - spare_register_0 (INVx1), spare_register_12 (AO22x1), spare_register_2 (BUFx2)
   * - sequencer
     - 54.16, 179.66
     - 4 of 16
     - spare_sequencer_7 (AND2x2), spare_sequencer_13 (XOR2x1), spare_sequencer_5 (NOR2x1),
       spare_sequencer_11 (AO21x1), and the cluster's tie net for one pin of a base gate

182 spares stay free, all 14 flops among them. The ingress cluster is left whole.

The skid side of E1 takes its gates from the register port's cluster, because the skid registers of the column
ingress stand at the north end of the west strip beside it. The port count side and the revision's AO21 and tie
come from the sequencer's cluster, the nearest to the port count logic, framing_error's gate and the read-data
register. Places are the cells' origins in the base's final DEF:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Cell
     - Place (um)
     - Nearest cluster
   * - u_packer.u_ingress.skid_valid flop
     - 7.83, 194.94
     - register
   * - u_packer.u_ingress.skid_data[256] flop
     - 7.56, 194.40
     - register
   * - u_packer.u_ingress.out_data[256] flop
     - 6.43, 193.86
     - register
   * - _111260_, the port tag gate
     - 54.92, 186.30
     - sequencer
   * - u_packer.port_accept_seen flop
     - 53.62, 186.03
     - sequencer
   * - _120557_, framing_error's next state
     - 73.01, 191.97
     - sequencer
   * - _110020_, read-data bit 8
     - 63.07, 195.21
     - sequencer
   * - u_reg_port.reg_rdata[9] flop
     - 62.48, 194.13
     - sequencer

The one long wire of the fix is the arrived col_last, from the north-west corner to the sequencer's cluster,
and the spare BUFx2 drives it.

Connections changed
-------------------

The connection stage (eco/rsu_compact_m1/connect.tcl) printed one line for each pin that it moved. Every pin of a
spare left the cluster's tie net:

.. list-table::
   :header-rows: 1
   :widths: 8 36 22 34

   * - Fix
     - Pin
     - Net before
     - Net after
   * - E1
     - spare_register_0/A
     - spare_register_low
     - _015106_ (skid_valid QN)
   * - E1
     - spare_register_12/A1
     - spare_register_low
     - eco_skid_valid
   * - E1
     - spare_register_12/A2
     - spare_register_low
     - _011366_ (skid_data[256] QN)
   * - E1
     - spare_register_12/B1
     - spare_register_low
     - _015106_
   * - E1
     - spare_register_12/B2
     - spare_register_low
     - _010853_ (out_data[256] QN)
   * - E1
     - spare_register_2/A
     - spare_register_low
     - eco_arrived_last_n_local
   * - E1
     - spare_sequencer_7/A
     - spare_sequencer_low
     - _031963_ (port_count[8])
   * - E1
     - spare_sequencer_7/B
     - spare_sequencer_low
     - _032424_ (port_accept_seen and port_count[7:0] = 255)
   * - E1
     - spare_sequencer_13/A
     - spare_sequencer_low
     - eco_port_at_last
   * - E1
     - spare_sequencer_13/B
     - spare_sequencer_low
     - eco_arrived_last_n
   * - E1
     - spare_sequencer_5/A
     - spare_sequencer_low
     - _015115_ (port_accept_seen QN)
   * - E1
     - spare_sequencer_5/B
     - spare_sequencer_low
     - eco_last_agrees
   * - E1
     - _120557_/B2 (framing_error's next state)
     - _063301_ (write-side set)
     - eco_port_misframed
   * - E2
     - _110020_/A2 (read-data bit 8)
     - _052056_ (address = ID)
     - spare_sequencer_low
   * - E2
     - spare_sequencer_11/A1
     - spare_sequencer_low
     - _032051_ (respond)
   * - E2
     - spare_sequencer_11/A2
     - spare_sequencer_low
     - _052056_
   * - E2
     - spare_sequencer_11/B
     - spare_sequencer_low
     - _052061_ (old next value of bit 9)
   * - E2
     - u_reg_port.reg_rdata[9] flop, D
     - _052061_
     - eco_rdata9_next

The spares' outputs drive seven new nets: eco_skid_valid, eco_arrived_last_n_local, eco_arrived_last_n,
eco_port_at_last, eco_last_agrees, eco_port_misframed and eco_rdata9_next. What each gate computes is given in
the specification.

Nets rerouted
-------------

The stage listed 19 changed nets and removed their wires: the seven new nets, and twelve that gained or lost
pins (_010853_, _011366_, _015106_, _015115_, _031963_, _032051_, _032424_, _052056_, _052061_, _063301_,
spare_register_low and spare_sequencer_low). _063301_ keeps only its driver, the AO33 _120556_ that formed the
write-side set, so it has nothing to route. The route session held every other net::

    eco route: 19 nets to route, 97419 nets held with 2020432 shapes

The router left no violation. The fresh rule check of the spliced DEF and the two held-wire checks, one against
the connection stage's DEF and one against base 3's final DEF::

    eco check: 0 violations, 0 wiring faults in build/rsu_compact_m1/layout/routed_spliced.def

    wires held: 574860 components in the start, 0 added, 0 removed, 0 resized, 0 moved
    wires held: 19 nets listed, 18 rerouted, 97421 others compared, 0 of them with other wiring
    wires held: PASS

    wires held: 574860 components in the start, 0 added, 0 removed, 0 resized, 0 moved
    wires held: 19 nets listed, 19 rerouted, 97421 others compared, 0 of them with other wiring
    wires held: PASS

On base 1 the same connections held 96,780 other nets. Base 3 has 641 more hold buffers, and with them as many
more nets.

Against the connection stage's DEF, 18 nets are rerouted, since _063301_ has no wiring in either DEF. Against
the base all 19 differ, _063301_ by the wires that it lost.

Layers that differ
------------------

Against the base, the held-wire check counted the shapes that differ on each layer. The second assignment gave
the same counts on base 1 and on base 3. The first assignment's counts, on base 1, are kept for comparison:

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - second assignment
     - 202
     - 159
     - 101
     - 79
     - 20
     - 3
   * - first assignment
     - 201
     - 181
     - 111
     - 101
     - 25
     - 7
   * - Via
     - V1
     - V2
     - V3
     - V4
     - V5
     - V6
   * - second assignment
     - 103
     - 142
     - 70
     - 66
     - 27
     - 6
   * - first assignment
     - 95
     - 161
     - 78
     - 91
     - 31
     - 14

M1, M8, M9, V7 and V8 are unchanged, so the stepping changes the masks of M2 to M7 and V1 to V6, as the first
assignment did. Signals are routed on M2 to M7, and M8 and M9 carry only the supply mesh.

The long wire, eco_arrived_last_n, leaves the BUFx2 at the north-west corner and runs east on M4 in the strip
between the transpose column's top edge (y = 193.68 um) and the core's north edge. The column blocks M1 to M4,
so where the wire turns south over the column's north-east corner it climbs to M5 and M6, and it reaches the
sequencer's cluster on M5. The other new nets are 31 um long at most (eco_port_misframed, to framing_error's
gate), and the router takes M7 for three shapes.

The flow's final report of the stepping gives base 3's figures: 91,917 standard cells, 14,930.4 um2, setup
+31.3 ps at the slow corner and hold +7.2 ps at the fast corner, by the flow's own estimate. The paths that the
ECO changed are not the worst ones.

Timing before and after
-----------------------

Base 3's figures come from its sign-off in this build (build/signoff/rsu_compact/report.json), and the
stepping's from its full sign-off on base 3 (build/signoff/rsu_compact_m1/report.json, run 4). Worst slack in
ps:

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Mode and check
     - Base 3 SS
     - Stepping SS
     - Base 3 TT
     - Stepping TT
     - Base 3 FF
     - Stepping FF
   * - func setup
     - +48.9
     - +48.9
     - +178.6
     - +177.0
     - +233.5
     - +233.2
   * - func hold
     - +30.0
     - +30.0
     - +18.4
     - +18.4
     - +6.8
     - +6.9
   * - shift setup
     - +780.3
     - +780.2
     - +856.2
     - +856.1
     - +895.5
     - +895.5
   * - shift hold
     - +25.4
     - +25.6
     - +13.3
     - +13.3
     - +4.4
     - +4.4

Every worst path of the stepping is the base's path: setup at SS from the array's operand register into
tree_q, setup at TT and FF from col_valid into the ingress ready flop, hold at FF in func from reg_write, and
hold in shift mode from scan_in[7] to a read-data flop's SI. All 13 electrical items pass, with the base's worst
pin (_115924_/A at 105.0 ps of slew at SS, against 110 ps), so no pin of the changed nets is slower than that at
any corner. Clock skew is 27.9 ps in both, and port skew 9.5 ps against the base's 9.6 ps.

The own hold-reserve check at FF (make compact-checks and make step-checks):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Hold reserve at FF
     - Bar
     - Base 3
     - Stepping
   * - inside the block, both modes
     - 7 ps
     - 9.54 ps
     - 9.54 ps
   * - at ports, func (reg_write)
     - 3 ps
     - 6.83 ps
     - 6.86 ps
   * - at ports, shift (scan_in[7])
     - 3 ps
     - 4.41 ps
     - 4.45 ps

On base 1 the same check read 6.98 ps inside the block, under the bar (compact derivative run record, release
1.3). Run 2 on base 1 read the same worst setup at SS and hold in shift mode (+48.9 ps and +4.4 ps) in the slack
check alone.

Failed runs
-----------

First assignment: slew on the long nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first assignment (connect.tcl of commit 00d5614) took all five E1 gates from the ingress cluster at
(5.94, 116.51) um, the middle of the column data pins, and the revision's AO21 and tie from the register port's
cluster. The ingress cluster stands 70 to 80 um south of both ends of the fix, the skid registers at the north
end of the west strip and the port count beside the sequencer. It used six spares and changed 18 nets, and its
route, rule check and held-wire checks passed::

    eco route: 18 nets to route, 96778 nets held with 2014972 shapes
    eco check: 0 violations, 0 wiring faults in build/rsu_compact_m1/layout/routed_spliced.def
    wires held: 18 nets listed, 18 rerouted, 96780 others compared, 0 of them with other wiring

Its full sign-off failed on the electrical check alone, in both modes::

    FAIL  electrical   7 of 13 items passed, 658 s
            fail slew/func/SS: 47 pins over; worst spare_ingress_7/A 0.3305 ns (at most 0.11), _091454_/A2 0.3282 ns (at most 0.11)
            fail slew/func/TT: 29 pins over; worst spare_ingress_7/A 0.2111 ns (at most 0.11), _091454_/A2 0.2073 ns (at most 0.11)
            fail slew/func/FF: 17 pins over; worst spare_ingress_7/A 0.15 ns (at most 0.11), _120557_/B2 0.146 ns (at most 0.11)
            fail slew/shift/SS: 47 pins over; worst spare_ingress_7/A 0.3305 ns (at most 0.11), _091454_/A2 0.3282 ns (at most 0.11)
    PASS  slack        36 of 36 items passed, 663 s
    PASS  equiv        6 of 6 items passed, 1392 s
    PASS  rtl          7 of 7 items passed, 1661 s
    PASS  gatesim      22 of 22 items passed, 1664 s

The shift mode at TT and FF repeats the func lines. Every other check that ran passed, among them frozen,
bench, equiv, rtl, slack, power, ir, lvs and gatesim. The run was stopped after gatesim, so drc, mutants and goals
did not run on it, and its slack figures were not kept.

Cause. spare_ingress_7/A is on the net of port_count[8] (_031963_), whose driver is an INVx1 beside the port tag
gate at x about 55 um. The AND2 in the ingress cluster made that net reach about 120 um to the south-west, and
_091454_/A2, the same net's base load beside the driver, sees the same slow edge (328.2 ps at SS). At FF the
worst after it is _120557_/B2 (146 ps), at the end of the NOR2x1 output that runs about 130 um back from the
ingress cluster to framing_error's gate. An x1 driver cannot carry such a length within 110 ps, and a metal
stepping can add or size no cell.

Fix. The second assignment takes each gate from the cluster beside its inputs, so that the only long wire is
the arrived col_last, and puts a spare BUFx2 on it. Its quick run on base 1 (run 2) passed slack and electrical:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - First assignment (run 1)
     - Second assignment (run 2)
   * - clusters
     - ingress 5, register 1
     - register 3, sequencer 4
   * - nets changed
     - 18
     - 19
   * - slew pins over 110 ps (SS, TT, FF)
     - 47, 29, 17
     - 0, 0, 0
   * - worst slew of a changed net at SS
     - 330.5 ps (spare_ingress_7/A)
     - at most 105 ps, the base's worst pin
   * - setup at SS, hold worst (shift, FF)
     - passed, figures not kept
     - +48.9 ps, +4.4 ps

Finding. The failure shows a weakness of the base's spare plan. The ingress port cluster stands at the middle of
the 256 data pins, while the ingress control registers, which a protocol fix needs, stand at the north end of
the strip. A later base should place each port cluster at its port's control registers. The base of release
1.3 is not changed for it, and the stepping uses the register port's and the sequencer's clusters instead.

Second assignment on base 2: hold reserve of the base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Base 1's own checks read 6.98 ps of hold at FF at u_data_store.g_bank[1].u_sram.u_macro/wd_in[73], under the
7 ps reserve, so the base was laid out again with the mend at 12 ps (base 2). The second assignment's full
sign-off on base 2 (run 3) was started and then stopped when base 2's own hold-reserve check read 6.98 ps at the
same pin, since a stepping on that base could not pass its own check. No figure of run 3 was kept.

Cause and fix are in the compact derivative run record (release 1.3, hold reserve inside the block). One mend
cell had not lifted that pin far enough, and base 3 mends in a second round on the first round's routes. Run 4
on base 3 passed with 9.54 ps inside the block.

Splice faults of the first assignment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The route rule stopped twice on faults of the splice before the first assignment passed its route.

- First it stopped on _063301_ as a net that the router had left without wiring. The net keeps only its driver
  after the connection stage, so it has nothing to route. The splice now asks for wiring only on a net with two
  connections or more, and the held-wire check reads such a net in the same way.
- Then the spliced DEF held _063301_'s entry without its closing semicolon. The splice takes the semicolon off
  the last line of a changed net's connections to append the new wiring, and it did so for this net too, which
  has none. It now takes the semicolon off only where wiring follows.

After both fixes the splice, the rule check and both held-wire checks passed. The second assignment ran through
the same scripts with no fault.

Run times
---------

On 4 threads. The first assignment's times are from its runs, and the second's from the times of its output
files on base 1:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - First assignment (run 1)
     - Second assignment (run 2)
   * - connection stage
     - under a minute
     - about 2 s
   * - route session (global and detailed route of the changed nets)
     - 22 to 30 s, of which detailed route 8 s
     - 12 s, of which detailed route 7 s
   * - rule check of the spliced DEF
     - 3 s
     - 3 s
   * - final stage (database, DEF, netlist, extraction and report)
     - about 1 minute
     - about 10 s

What was run and what was not
-----------------------------

- Run in this build: the patched copies, the stepping's reference synthesis and the proof that its netlist
  equals the copies (the equivalence checker, exit 0), and the second assignment's ECO on base 3 to its final
  stage, GDS and views.
- The stepping's sign-off on base 3 (run 4, signoff/rsu_compact_m1.toml) ended SIGNOFF PASS with 30 checks
  passed. Its frozen check found no change to the base layers, pins, pin order, outline, clock tree or ports
  (0 cells added, removed, resized or moved, 19 nets rerouted). equiv proved the final netlist equal to the
  reference netlist of 72,354 cells, rtl proved it equal to the patched RTL, the bench with the stepping's
  expectations passed in 11 runs, gatesim passed, and coverage on the patched RTL is 99.5% of lines and 99.1% of
  branches, with mutants 30 of 30 and control mutants 17 of 20. IR drop (1.42% VDD, 1.18% VSS) and power
  (130.3 mW) are the base's, and estimates on the typical-only SRAM views.
- The stepping's own checks (make step-checks) passed: 7 spares in use (at most 7), the hold reserve above,
  clock slew at every tree pin 78.4, 69.4 and 66.9 ps at SS, TT and FF, every chain shifted, the pins against
  A0's, and the erratum run at revision 2 on the patched RTL and on the final netlist.
- The erratum runs passed on A0's RTL (make errata-a0) and on the stepping's copies (make errata-step). The
  stepping's run read ID 0x52530220 and held revision 0x02 to the column stream's 8-cycle statement. Its first
  STATUS read with the error was acknowledged 23.8 ns after the transfer of chunk 1's beat 256, and a clear
  requested 8 ns after the transfer of chunk 2's beat cleared the error. The copies are the same for every run.
- A clean clone of commit 60d889f laid out the stepping's routed DEF (sha256 4c59e4f6...) and synthesized its
  reference netlist (b48fa8fc...) equal to the working build's, on a base whose routed DEF (16441e3c...) also
  equals the working build's. The GDS files differ, because they carry their write time.
- Run 1's full sign-off ran up to gatesim and failed on electrical, run 2 ran the slack and electrical checks
  alone, and run 3 was stopped, as above.
- Not run: the release build (make signoff SIGNOFF_FLAGS=--release from a clean checkout), so the stepping has
  not yet been signed off with the release bars (RSU design review, M2).
