Metal stepping of the compact derivative
========================================

rsu_compact_m1 is the first metal stepping of the compact derivative (RSU specification, metal stepping). It
carries E1's fix, the framing error judged at the column port, and revision 0x02 in the ID register, made by
rewiring spare cells of the base layers in metal alone. This record covers the ECO in this build, on the base's
routed database from the flow of commit 3d820b8 (runs/compact.rst, release 1.3), with the ECO scripts as
committed in b7e3aa1.

Spare plan and what the stepping used
-------------------------------------

The base carries 14 clusters with 189 spare cells and one tie cell each (the base's spare report): 7 clusters
of 16 cells in the port strips and over the packer and the sequencer, and 7 of 11 cells over the data and
weight stores, the array, the expander and the sumcheck engine. The stepping took its spares from the two
clusters where its fixes land:

.. list-table::
   :header-rows: 1
   :widths: 20 18 12 50

   * - Cluster
     - Place (um)
     - Spares used
     - Cells
   * - ingress
     - 5.94, 116.51
     - 5 of 16
     - spare_ingress_0 (INVx1), spare_ingress_5 (NOR2x1), spare_ingress_7 (AND2x2), spare_ingress_12 (AO22x1),
       spare_ingress_13 (XOR2x1)
   * - register
     - 4.28, 192.78
     - 1 of 16
     - spare_register_11 (AO21x1), and the cluster's tie net for one pin of a base gate

183 spares stay free, all 14 flops among them. The own checks of the stepping allow six spares that carry logic
(check-spares with --max-used 6).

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
     - spare_ingress_0/A
     - spare_ingress_low
     - _015106_ (skid_valid QN)
   * - E1
     - spare_ingress_12/A1
     - spare_ingress_low
     - eco_skid_valid
   * - E1
     - spare_ingress_12/A2
     - spare_ingress_low
     - _011366_ (skid_data[256] QN)
   * - E1
     - spare_ingress_12/B1
     - spare_ingress_low
     - _015106_
   * - E1
     - spare_ingress_12/B2
     - spare_ingress_low
     - _010853_ (out_data[256] QN)
   * - E1
     - spare_ingress_7/A
     - spare_ingress_low
     - _031963_ (port_count[8])
   * - E1
     - spare_ingress_7/B
     - spare_ingress_low
     - _032424_ (port_accept_seen and port_count[7:0] = 255)
   * - E1
     - spare_ingress_13/A
     - spare_ingress_low
     - eco_port_at_last
   * - E1
     - spare_ingress_13/B
     - spare_ingress_low
     - eco_arrived_last_n
   * - E1
     - spare_ingress_5/A
     - spare_ingress_low
     - _015115_ (port_accept_seen QN)
   * - E1
     - spare_ingress_5/B
     - spare_ingress_low
     - eco_last_agrees
   * - E1
     - _120557_/B2 (framing_error's next state)
     - _063301_ (write-side set)
     - eco_port_misframed
   * - E2
     - _110020_/A2 (read-data bit 8)
     - _052056_ (address = ID)
     - spare_register_low
   * - E2
     - spare_register_11/A1
     - spare_register_low
     - _032051_ (respond)
   * - E2
     - spare_register_11/A2
     - spare_register_low
     - _052056_
   * - E2
     - spare_register_11/B
     - spare_register_low
     - _052061_ (old next value of bit 9)
   * - E2
     - u_reg_port.reg_rdata[9] flop, D
     - _052061_
     - eco_rdata9_next

The spares' outputs drive six new nets: eco_skid_valid, eco_arrived_last_n, eco_port_at_last, eco_last_agrees,
eco_port_misframed and eco_rdata9_next. What each gate computes is given in the specification.

Nets rerouted
-------------

The stage listed 18 changed nets and removed their wires: the six new nets, and twelve that gained or lost pins
(_010853_, _011366_, _015106_, _015115_, _031963_, _032051_, _032424_, _052056_, _052061_, _063301_,
spare_ingress_low and spare_register_low). _063301_ keeps only its driver, the AO33 _120556_ that formed the
write-side set, so it has nothing to route. The route session held every other net::

    eco route: 18 nets to route, 96778 nets held with 2014972 shapes

The router left no violation. The fresh rule check of the spliced DEF and the two held-wire checks, one against
the connection stage's DEF and one against the base's final DEF::

    eco check: 0 violations, 0 wiring faults in build/rsu_compact_m1/layout/routed_spliced.def

    wires held: 575760 components in the start, 0 added, 0 removed, 0 resized, 0 moved
    wires held: 18 nets listed, 17 rerouted, 96780 others compared, 0 of them with other wiring
    wires held: PASS

    wires held: 575760 components in the start, 0 added, 0 removed, 0 resized, 0 moved
    wires held: 18 nets listed, 18 rerouted, 96780 others compared, 0 of them with other wiring
    wires held: PASS

Against the connection stage's DEF, 17 nets are rerouted, since _063301_ has no wiring in either DEF. Against
the base all 18 differ, _063301_ by the wires that it lost.

Layers that differ
------------------

Against the base, the held-wire check counted the shapes that differ on each layer:

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 10 10 10 10

   * - Layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - shapes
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
   * - shapes
     - 95
     - 161
     - 78
     - 91
     - 31
     - 14

M1, M8, M9, V7 and V8 are unchanged, so the stepping changes the masks of M2 to M7 and V1 to V6. Signals are
routed on M2 to M7, and M8 and M9 carry only the supply mesh. The E1 net from the ingress cluster, at x about
6 um, to framing_error's gate at (71.7, 191.4) um crosses the transpose column, which blocks M1 to M4, so it
climbs to M5 and M6, and the router takes M7 for a few segments. The revision's nets run along the north edge on
M2 to M4.

The flow's final report of the stepping gives the base's figures: 91,276 standard cells, 14,883.7 um2, setup
+31.4 ps at the slow corner and hold +7.2 ps at the fast corner, by the flow's own estimate. The paths that the
ECO changed are not the worst ones.

Run times
---------

In the runs of this build, on 4 threads:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Time
   * - connection stage
     - under a minute
   * - route session (global and detailed route of the 18 nets)
     - 22 to 30 s, of which detailed route 8 s
   * - rule check of the spliced DEF
     - 3 s
   * - final stage (database, DEF, netlist, extraction and report)
     - about 1 minute

Failed runs
-----------

The route rule stopped twice on faults of the splice before it passed.

- First it stopped on _063301_ as a net that the router had left without wiring. The net keeps only its driver
  after the connection stage, so it has nothing to route. The splice now asks for wiring only on a net with two
  connections or more, and the held-wire check reads such a net in the same way.
- Then the spliced DEF held _063301_'s entry without its closing semicolon. The splice takes the semicolon off
  the last line of a changed net's connections to append the new wiring, and it did so for this net too, which
  has none. It now takes the semicolon off only where wiring follows.

After both fixes the splice, the rule check and both held-wire checks passed, with the figures above.

What was run and what was not
-----------------------------

- Run in this build: the patched copies, the stepping's reference synthesis, the ECO to its final stage, GDS
  and views. Sign-off's lock, design and bench checks passed on the copies in make step-ci, the bench with the
  stepping's expectations included.
- The erratum runs passed on A0's RTL (make errata-a0) and on the stepping's copies (make errata-step). The
  stepping's run read ID 0x52530220 and held revision 0x02 to the column stream's 8-cycle statement. Its first
  STATUS read with the error was acknowledged 23.8 ns after the transfer of chunk 1's beat 256, and a clear
  requested 8 ns after the transfer of chunk 2's beat cleared the error.
- Not run yet: the equivalence proof of the reference netlist, the stepping's sign-off, and its own checks
  (spares, hold reserve at FF, the erratum run on the final netlist).

Timing before and after
-----------------------

The table of setup and hold by mode and corner for the base and the stepping follows from the sign-off reports
of both.
