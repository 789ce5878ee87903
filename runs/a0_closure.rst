A0 closure
==========

The first routed layout (runs/route_first.rst) signed off, but global routing left one track of overflow on
26 gcell edges, 21 of them on M6 over the weight column west of the array, and the placer had put the sumcheck
engine south of the transpose group, far from both stores and from the east port. This record covers the
floorplan that replaced it, the cell account, the worst paths and the starting point of B0. Every layout here
was built on 8 threads, and each run from the floorplan to global route took 40 to 80 s.

Cause
-----

- The array band (23.2 um) was bounded by two macro backs: the inner data column faced west and the inner
  weight column faced east. Every read bus reached the array over a macro, and M6 is the only horizontal
  layer over a column. The SRAM grid put M6 straps over the macros at a 2.7 um pitch, a quarter of M6.
- The 2 x 2 transpose group left about 9,000 um2 of free rows above and below it. That was far more than the
  packer needed, and global placement filled it with the sumcheck engine (1,358 of its 2,639 registers lay west
  of x = 90 um). The east band (28 um) could not hold the expander and the sumcheck engine, which need about
  5,600 um2 of cells.

Floorplan
---------

The specification's floorplan section derives the new widths. In short:

- The transposes stand in one column (MY) with their pins to the packer channel.
- Both data columns face east (MY) and both weight columns face west (R0), so the inner columns' pins open
  onto the array band. A read bus crosses at most one macro, and half of the banks cross none.
- The band holds the array, the sumcheck engine and the expander, the three units that read both stores. The
  east band keeps only the port-register strip.
- The SRAM grid keeps one M6 strap pair every 21.6 um, only to join its M5 straps to M7.
- The pins stand 0.5 um apart, so each bus spreads along its edge.

The placer's regions are exclusive in the router (GPL-9040: cells of no region need rows outside all regions),
and the synthesized gates carry no hierarchy, so a region can hold only the registers and closes the rest of
its area to the logic. A trial with the packer's and the band units' registers in regions failed at once
(GPL-0301, 162% utilization outside them). The floorplan alone put each unit in place, and the floorplan check
now holds the median of each unit's registers to its area.

.. list-table::
   :header-rows: 1

   * - Unit
     - First route: register median (x, um)
     - Closure: register median (x, um)
     - Area
   * - column packer
     - 53 to 68 (channel between the transpose pairs)
     - 66.5
     - 0 to 83.4 (west of the data columns)
   * - subfield array
     - 179.3 (south, between the weight columns)
     - 162.6 (south of the band)
     - 125.6 to 196.6 (band)
   * - sumcheck engine
     - 87.8 (south of the transpose group)
     - 154.9 (middle of the band)
     - band
   * - weight expander
     - 177.7 (north edge, over the weight columns)
     - 180.5 (north of the band)
     - band

With each unit in place, the five worst setup paths lie inside the sumcheck multiplier's last stage and one
of the array's batching trees (below).

Global-route trials
-------------------

Each line changed what its cause needed and was judged at global route (runs of build/fp1 and a scratch copy).
Overflow is in tracks on gcell edges after the repair and the second global route.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Overflow
     - Where, and what followed
   * - 1
     - new column order and orientation, band 83.8 um, east band 12.7 um
     - 30 edges
     - M6 over the inner weight column at its pin edge, and the east strip's edge. Grid M6 over the macros
       to 5.4 um, pins 0.4 um apart
   * - 2
     - as above
     - 24 edges
     - the east strip's edge at the weight gap: all east nets turned in a 2 um corridor. East band 19.44 um
   * - 3
     - east band 19.44 um
     - 2 edges
     - the inner weight column's corner at the gap
   * - 4
     - full routing capacity in the store gaps (region adjustments)
     - 102 edges
     - traffic poured into the gaps and jammed their entrances. Rejected
   * - 5
     - store gap 23.76 um
     - 1 edge
     - the same corner
   * - 6
     - gap density cap 10%
     - 4 edges
     - transpose pin edge and weight corner. Packer channel 30.24 um, grid M6 over the macros 10.8 um
   * - 7, 8
     - as above, then pins 0.5 um apart
     - 2 edges
     - weight corner at the gap
   * - 9
     - store gap 28.08 um
     - 5 edges
     - setup fell to +18.7 ps at global route. Rejected
   * - 10
     - gap 23.76 um, density cap reaching 6.48 um past the columns
     - 1 edge
     - M6 at the transpose pin edge, over an SRAM-grid strap
   * - 11, 12
     - grid M6 over the macros 21.6 um; packer channel 34.56 um, data channel 8.64 um
     - 1 edge
     - the packer channel at the slit between two transposes
   * - 13
     - slits between transposes closed below M5
     - 1 edge
     - detailed route left 9 spacing faults where the closure touched the transposes' bottom pins. Inset by
       0.288 um
   * - 14
     - M2 and M3 routing cuts 0.40 and 0.30 (from 0.45 and 0.35)
     - 1 edge, the same gcell
     - no effect. Reverted
   * - 15
     - power recovery after global-route repair, inset closures
     - 1 edge
     - detailed route 0 violations. This is the closed A0
   * - 16
     - grid M6 straps over the macros 0.160 um wide
     - 1 edge elsewhere
     - and 119.8 ps of clock slew at the tree stage. Rejected

The last edge lies at the transpose column's pin edge (x 47.9 um), where an SRAM-grid M6 strap leaves one track
in the gcell and two nets from the transposes' shared write bus drop to their pins. Every change after trial 10
moved a single overflowed edge between the same few gcells at macro pin edges, so we stopped there and routed
in detail, against the rule of routing only at zero overflow. The detailed router closed it with 0 violations.
It stays open in the README.

.. list-table::
   :header-rows: 1

   * - Congestion, summed over open layers
     - First route
     - Closure
   * - edges over capacity after global route
     - 26 (M2 3, M3 2, M6 21)
     - 1
   * - gcells over 90% on M6
     - 9,247
     - 768
   * - gcells over 90% on M2 / M3
     - 22,060 / 22,810
     - 14,121 / 22,609
   * - mean, worst region of 4 x 4 gcells
     - 56.5%, 96.3%
     - 51.5%, 94.8%

The maps are doc/images/congestion_a0_first.png and doc/images/congestion_a0_closed.png (make congestion-map),
and the unit picture doc/images/rsu_units.png (make layout-unit-picture).

Cell account
------------

checks/cell_account.py counts the cells of each stage's DEF by the names that the tools give, and the repair
lines of each stage's log. Closure run:

.. code-block:: text

    kind                                     synthesis global place placed clock tree routed
    macro                                    12        12           12     12         12
    tap and end cap                          0         9612         9612   9612       9612
    clock tree                               0         0            0      440        440
    hold buffer                              0         0            0      2516       4383
    port buffer                              0         0            0      703        703
    scan enable tree and scan-out gate       0         0            675    499        499
    slew, load and fanout repair (load_slew) 0         0            747    1131       1151
    timing buffer (rebuffer)                 0         18202        18202  17240      17264
    logic rebuilt by setup repair (remap)    0         0            0      1054       1054
    register or clock gate of the RTL        15302     15302        15302  15302      15302
    logic from synthesis                     56664     55658        55650  54372      54349
    tie cell                                 1         1            1      1          1
    standard cells without taps and fill     71967     89163        90577  93258      95146

    repair report                  global place placed clock tree shift hold global route
    input, output port buffers     0            0      402, 301   0          0
    slew violations found          0            240    92         0          10
    capacitance violations found   0            1      0          0          0
    buffers inserted, design       0            747    822        0          21
    buffers removed                0            0      3923       0          140
    buffers inserted, setup        0            0      2639       0          140
    instances resized, setup       0            0      46535      0          7748
    hold endpoints found           0            0      1059       1          58
    hold buffers inserted          0            0      2516       187        1680

- Timing-driven global placement adds 18,202 cells (1,250 um2, +10.7%), mostly inverter pairs, for slew, load
  and fanout (GPL-9047). A trial that removed them after global placement and let repair add back what each
  cause needs recovered only 1,053 cells: repair then found 3,135 slew and 56 capacitance violations and
  inserted 4,113 buffers, and placed setup fell from +50.8 to -42.1 ps. They serve an electrical need and stay.
- The clock-tree stage's setup repair replaces 3,923 of those buffers with 2,639 of its own and rebuilds 860
  cones (1,054 remap cells).
- Power recovery now follows the setup repair at global route with 30 ps of setup kept at SS. It removed 140
  buffers and resized 7,748 cells (3,895 to a slower threshold), and the routed cell area fell from 14,616 to
  14,121 um2.
- Hold buffers fell from 5,443 (446 um2, 3.05%) to 4,383 (354 um2, 2.51%), with the SRAM clocks still hung on
  the register tree.
- No RTL change: no report pointed at the RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - Closure
   * - routed standard cells (taps and fill aside)
     - 99,876
     - 95,146
   * - standard-cell area (um2, sign-off)
     - 14,616
     - 14,121
   * - hold buffers
     - 5,443 (3.05%)
     - 4,383 (2.51%)
   * - SLVT share
     - 4.42%
     - 1.64%

Sign-off
--------

A whole sign-off run (``make signoff``, 57 minutes with the own checks) judged the closed layout. It passed 29
checks, and record failed because three figures had moved from runs/signoff.csv, as they should::

    FAIL  record       16 of 19 items passed, 0 s
            fail cell_area_um2: 14121, recorded as 14616 (within 292)
            fail setup_slack_ns: 0.037077, recorded as 0.077671 (within 0.02)
            fail wire_length_um: 9.3428e+05, recorded as 1.0598e+06 (within 2.12e+04)

The run from a clean checkout that records the new figures is in runs/signoff.rst. The own checks passed:
utilization 56.02%, SLVT 1.64%, hold buffers 2.51%, clock slew at most 66.2 ps at any tree pin (SS), all eight
chains shifted, the four-state reset run and the probe build.

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - Closure
   * - setup WNS func SS
     - +77.7 ps
     - +37.1 ps
   * - hold WNS func SS / TT / FF
     - +15.0 / +10.4 / +6.0 ps
     - +21.4 / +14.1 / +9.7 ps
   * - hold WNS shift SS / TT / FF
     - +15.0 / +10.4 / +6.0 ps
     - +9.7 / +6.8 / +0.5 ps
   * - clock skew, port skew (sign-off)
     - 30.4, 17.6 ps
     - 24.9, 9.6 ps
   * - clock-pin slew at TT
     - 40.7 ps
     - 46.6 ps
   * - wire length
     - 1,060 mm
     - 934 mm
   * - static IR drop
     - 0.65%
     - 1.48%
   * - power on the workload
     - 129.3 mW
     - 128.6 mW

The IR drop rose with the thinner M6 over the macros and stays at half the 3% limit. Setup fell by the 30 ps
that power recovery may spend, and the recovery is the reason for the smaller area.

Worst paths
-----------

From the sign-off run's own reports (timing/MODE/CORNER/setup.rpt and hold.rpt), slack in ns.

Setup, func, SS, group clk::

    u_sumcheck.multiplier.p3_q[40][6] -> u_sumcheck.multiplier.p[126]    0.0371
    u_sumcheck.multiplier.p3_q[40][6] -> u_sumcheck.multiplier.p[122]    0.0392
    u_sumcheck.multiplier.p3_q[40][6] -> u_sumcheck.multiplier.p[124]    0.0568
    u_array.g_row[2].array_row.g_cell[1].multiplier_cell.weight_q[1]
                                      -> u_array.tree_q[0][9]             0.0578
    u_sumcheck.multiplier.p3_q[40][6] -> u_sumcheck.multiplier.p[127]    0.0601

- The first, second, third and fifth are the last stage of the sumcheck's GF(2^128) multiplier: 13 XOR levels
  of the Karatsuba recombination and the reduction (0.77 ns of logic), on a gated clock whose launch is 40 ps
  later than the capture. Logic depth limits them.
- The fourth is a batching XOR tree of the array, from a weight operand register to the tree register of byte
  9. Logic depth limits it.

Hold, func, SS and FF (clk, then reg_clk)::

    SS  u_expander.multiplier.p3_q[33][5] -> u_challenge_port.u_ingress.in_ready   0.0214
    SS  u_array.weight_q[28] -> u_weight_store.g_bank[3].u_sram.rdata[16]            0.0315
    SS  reg_req -> u_reg_port.request                                                 0.0279
    FF  u_array.weight_q[28] -> u_weight_store.g_bank[3].u_sram.rdata[16]            0.0098
    FF  u_sumcheck.a0[2] -> u_weight_store.g_bank[3].u_sram.rdata[118]                0.0103
    FF  u_expander.multiplier.p3_q[33][5] -> u_challenge_port.u_ingress.in_ready     0.0106
    FF  reg_req -> u_reg_port.request                                                 0.0097

Hold, shift, SS and FF::

    SS  scan_in[1] -> u_packer.u_corner_turn.grid[1180]                               0.0097
    SS  scan_in[7] -> u_reg_port.u_chunks_cross.u_sync.stage1[14]                     0.0228
    FF  scan_in[1] -> u_packer.u_corner_turn.grid[1180]                               0.0005
    FF  scan_in[7] -> u_reg_port.u_chunks_cross.u_sync.stage1[14]                     0.0051
    FF  u_array.weight_q[28] -> u_weight_store.g_bank[3].u_sram.rdata[16]            0.0098

- The register-to-register ends are scan hops, a QN into the next flop's SI, between neighbours a few microns
  apart. Both modes time them because the SI pin is timed whatever scan_en selects. The repair's 5 ps margin
  limits them.
- The input ends are the register port's and the scan inputs' first registers, with a 0 ns minimum input delay
  against the clock's mean arrival. The first flop of chain 1 (grid[1180]) meets hold by 0.5 ps at FF in shift,
  the narrowest end of the block.

B0 starting point
-----------------

Counted on this sign-off's own reports (sta.tsv, one hold slack an end) with A0's 5 ps uncertainty. B0 adds
5 ps, so an end within 5 ps of zero fails under B0 unless repaired.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - hold ends
     - within 5 ps
     - within 10 ps
   * - func SS
     - 32,884
     - 0
     - 0
   * - func FF
     - 32,884
     - 0
     - 2
   * - shift SS
     - 32,900
     - 0
     - 1
   * - shift FF
     - 32,900
     - 1
     - 4

Data slew: the worst data pin is 111.4 ps at SS (rebuffer13700/A), 95.6 ps at TT and 92.2 ps at FF, so no data
net is over 110 ps at TT or FF. The B0 record (runs/eco_b0.rst) counts the nets over 110 ps at SS from the
same parasitics.

Free room for hold buffers, as placed-cell density over each band's full height in the routed DEF: data
channel 0.39, weight channel 0.42, array band 0.57, packer channel about 0.33, ingress band 0.10 and east band
0.23. The pin-edge keep-outs (8.15 um at a transpose, 2.32 um at a store) were kept free of global placement
for these buffers.

Not run or not met
------------------

- Global routing still leaves one track on one edge (above).
- The trials were judged by the router's own estimates. Only the closed layout went through sign-off.

Correction
----------

The overflow of one track on one edge that this record gives for the closed A0 is the router's overflow line
of the pass before its last. The router leaves its congestion loop when a pass ends at zero, and the final
congestion table of the release 1.0 build's global route has a total of 0, as has that of A0 rebuilt by the
current flow. The closed A0 was therefore routed in detail at zero overflow. The logs of the floorplan trials
above were not read again. The flow now reads that table and stops at any overflow
(runs/speed_1200.rst, global-route trials), and the rebuilt A0 passes it.

