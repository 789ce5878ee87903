1.2 GHz speed grade
===================

The grade (configuration rsu_1200) is the block for a 9.6 Gb/s pseudo-channel: clk at 833 ps, with A0's
outline, pins and port budgets in ns, and B0's rules (hold uncertainty 10 ps, data transition 110 ps). This
record covers the first synthesis and placement of the release RTL under the grade's constraints, the paths
that decided whether the RTL changes, the hold and routing trials, the cell account, the sign-off paths and
what A0 and B0 kept. Every layout here ran on 4 threads to placement and on 8 after it; synthesis took 7 s
at the default effort and 25 s at high effort, and each layout from the floorplan to the routed, filled
database 1.5 to 2 minutes.

Release RTL under the grade's constraints
-----------------------------------------

Trial 0 synthesized the release RTL (N = 32) against constraints/rsu_1200/func.sdc at the default effort and
placed it in A0's outline. The synthesis estimate missed by 20 ps. The placed timing at SS (ideal clocks,
after design repair, before any timing repair) missed by 75.2 ps, 9.0% of the period. The worst endpoint of
each unit, from flow/unit_paths.tcl on the placed database:

.. list-table::
   :header-rows: 1
   :widths: 16 40 11 11 22

   * - Unit
     - Worst endpoint (trial 0)
     - Trial 0 (ps)
     - Trial 1 (ps)
     - What limits it
   * - sumcheck engine
     - multiplier.p3_q[53][6], middle stage of the GF(2^128) multiplier
     - -75.2
     - +24.0
     - logic depth (T4 and T3 operand sums, the GF(2^8) product) and the fanout of each a5_q bit, bought with
       four inverters and two slew buffers on this one endpoint; the next endpoint met by 16 ps
   * - weight expander
     - multiplier.p3_q[9][6], the same stage
     - -50.5
     - -42.6
     - the same logic depth; the next endpoints missed by 2 ps and met by 24 ps
   * - challenge port
     - port_count[1] from chal_valid
     - -23.5
     - +48.2
     - the 400 ps input budget, which leaves 403 ps at 833 ps
   * - column packer
     - u_ingress.in_ready from col_valid
     - -4.4
     - -12.8
     - the 550 ps input budget, which leaves 253 ps for the west pins' wire, the port buffer and the setup
   * - weight store
     - request_wdata[376] from the expander's write pointer
     - -3.5
     - +61.8
     - the write-data select across the band
   * - subfield array
     - tree_q[0][6], a batching XOR tree
     - +32.3
     - +12.3
     - logic depth: the GF(2^8) product and the 16-input XOR across the array's rows
   * - result port
     - drain_data[14]
     - +56.8
     - +41.7
     - wire from the band to the east edge
   * - data store
     - request_wdata[227]
     - +102.9
     - +52.7
     - wire from the packer's corner turn
   * - sequencer
     - acc_owner
     - +130.9
     - +48.4
     - control decode
   * - register port
     - u_control_cross.core_enable
     - +611.0
     - +633.2
     - the 833 ps crossing bound

Both multipliers' middle stages missed at one endpoint each by far more than at the rest, so the misses were
the placement of two registers and their buffers, not the depth of the stage. Trial 0 was then routed as it
was: the tree stage's repair met setup (+4.4 ps), and the routed layout met at +1.7 ps by the router's own
estimate, with hold at FF +6.9 ps and 7,104 hold buffers.

Trial 1 is the same RTL synthesized at high effort, which the synthesis log proposed for a miss under 3%. The
placed miss fell to 42.6 ps (5.1% of the period), at the expander multiplier's middle stage again, and every
other unit came within 13 ps. Routed, it met at +6.4 ps (router's estimate). A sign-off run of timing,
electrical and clocks on that layout gave::

    PASS  slack        36 of 36 items passed, 446 s
    PASS  clocks       16 of 16 items passed, 1039 s
    FAIL  electrical   12 of 13 items passed, 445 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: col_data[39]
    figures: period_ns=0.833 setup_slack_ns=0.007582 hold_slack_ns=0.005288

So the release pipeline meets 833 ps after the tree and the repair on routes in every mode and corner, and no
report called for a register stage. We added none. The grade's cycle counts are A0's: the bench at 0.833 ns
gives round overhead 9 (limit 14) and chunk_cycles 22,741, which is 6,357 beyond the two array passes (limit
8,192). The synthesis effort is the grade's only synthesis setting (tools/grade.mk).

col_data[39] had lost its port buffer in the repair on routes (it was there after the tree, input31958), so
the grade holds every port's buffer through that repair (flow/rsu_1200/route.tcl).

Hold
----

Trial 1 repaired hold as A0 does, to 5 ps past the uncertainty with buffers only, and ended with 7,346 hold
buffers (3.99% of the cell area), 2,963 more than A0 under the doubled uncertainty. About 1,400 of the extra
buffers sat in the band and the channels at the SRAM pins. The grade now repairs to 2 ps past the 10 ps
uncertainty, with the router's option that pads no end which meets that margin (tools/grade.mk), and opens
the platform's HB delay cells to hold repair alone. The 2 ps cover the router's estimate against sign-off, which
differed by 0.4 ps at FF on A0.

.. list-table::
   :header-rows: 1

   * - Figure (routed, router's estimate)
     - Trial 1, A0's hold repair
     - Grade, 2 ps margin, missed ends only, delay cells
   * - hold buffers
     - 7,346 (610.9 um2, 3.99%)
     - 1,903 (135.4 um2, 0.91%)
   * - hold at FF / SS
     - +5.1 / +26.1 ps
     - +0.6 / +11.8 ps
   * - setup at SS
     - +6.4 ps
     - +9.7 ps
   * - standard cells
     - 104,286
     - 99,478

Global-route trials
-------------------

The router prints an overflow line after each pass of its congestion loop and leaves the loop when a pass
ends at zero, so the last such line in a log is from the pass before the final one. The final congestion
table gives the result (tools/README.rst, global route). Read that way,
A0's release layout and trials 0 and 1 ended global routing at zero overflow, and the figure of one track on
one edge that runs/a0_closure.rst and the README of release 1.0 give for A0 is that earlier pass. The flow
now reads the final table's total from the router's output and stops before detailed routing when it is not
0 (flow/global_route.tcl). It was seen to stop the trial 2 layout, whose report
(global_route_overflow.rpt) read::

    overflow 3 tracks (largest on one edge: horizontal 1, vertical 1)

With the new hold repair the grade's first route ended at 4 tracks on 4 edges: horizontal edges in the gcell
column at the inner weight column's pin edge (x 196.1 um, y 84 to 93 um), where M2 holds the whole
capacity of 8 tracks, and vertical ones in the band beside it (x 184 to 189 um). The nets on those edges ran
from band logic to cells that global placement had put in the channel between the two weight columns and
beyond it, so they crossed the inner column on M6 and dropped at its pin edge. Each trial changed what one of
these causes needed and was judged at global route (final table total, in tracks).

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 36

   * - Trial
     - Change from the grade's first settings
     - Overflow
     - What followed
   * - first
     - none (hold repair as above)
     - 4
     - pin edge of the inner weight column, band beside it
   * - 2
     - store-gap density cap reaching 12.96 um past the columns (A0 6.48)
     - 3
     - the same edges
   * - 3
     - cap reaching 19.44 um
     - 0
     - band edges near the gap, setup -3.5 ps at global route
   * - 4
     - cap 19.44 um, M2 cut 0.40
     - 1
     - the inner column's back edge
   * - 5
     - M2 cut 0.40
     - 0
     - hold at FF -0.6 ps at global route
   * - 6
     - cap 19.44 um, weight channel at 30% density
     - 1
     - vertical edge in the band (x 187 um)
   * - 7
     - weight channel at 30%
     - 2
     - vertical edges in the band (x 180 to 183 um)
   * - 8
     - weight channel at 30%, M2 and M3 cuts 0.40 and 0.30
     - 0
     - setup +7.5, hold at FF +0.8 ps at global route; routed with 0 violations. Taken
   * - 9
     - as 8, cap 19.44 um
     - 0
     - setup -0.9 ps at global route
   * - 10
     - cap 19.44 um, M2 and M3 cuts 0.40 and 0.30
     - 0
     - hold at FF -1.1 ps at global route

Trial 8 removes both causes, the band logic in the weight channel and the one track that the pin-edge and
band edges lacked, and kept the best timing at global route. Its settings are the grade's
(flow/rsu_1200/setup.tcl and route.tcl). The trials show how little margin the weight column's pin edge has:
single settings moved one track between neighbouring edges.

Cell account
------------

checks/cell_account.py on the grade's DEFs and logs (synthesis, scan swap, placed, tree, routed):

.. code-block:: text

    kind                                     synthesis scan swap placed clock tree routed
    macro                                    12        12        12     12         12
    tap and end cap                          0         9612      9612   9612       9612
    clock tree                               0         0         0      508        508
    hold buffer                              0         0         0      1687       1903
    port buffer                              0         0         0      682        682
    scan enable tree and scan-out gate       0         0         675    583        583
    slew, load and fanout repair (load_slew) 0         0         2426   2898       2962
    timing buffer (rebuffer)                 0         0         22799  22020      22020
    logic rebuilt by setup repair (remap)    0         0         0      890        890
    register or clock gate of the RTL        15302     15302     15302  15302      15302
    logic from synthesis                     56943     56943     55564  54627      54627
    tie cell                                 1         1         1      1          1
    standard cells without taps and fill     72246     72246     96767  99198      99478

Against A0 the grade has 279 more cells from synthesis, 4,756 more timing buffers from timing-driven global
placement, 1,811 more slew repair buffers (the 110 ps limit), 2,480 fewer hold buffers and 4,332 more cells
in all (99,478 against 95,146).

Sign-off
--------

The first whole run of ``signoff run signoff/rsu_1200.toml -j 4`` judged the layout of commit 5622704
(build/rsu_1200/layout/final.def, sha256 8512a646...), 41 minutes::

    PASS  slack        36 of 36 items passed, 884 s
    PASS  electrical   13 of 13 items passed, 882 s
    PASS  clocks       16 of 16 items passed, 1692 s
    PASS  ir           2 of 2 items passed, 1290 s
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed, 2442 s
    ERROR rebuilt      0 of 1 items passed, 0 s
            error run: rebuilt.built: there is no file build/rsu_1200/layout/power_sources.toml
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for rsu_1200: run once with --record, and commit it
    SIGNOFF FAIL rsu_1200 (not signed off): 28 passed; failed: rebuilt, record

Both errors are of the run, not of the layout: the bump feed points had not been written for the grade's
folder (make grade-signoff now builds them, and they equal the committed copy), and the grade had no
recorded figures yet. The run with --record from a clean checkout is in runs/signoff.rst.

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade
     - Limit
   * - setup WNS func SS / TT / FF
     - +11.3 / +90.4 / +125.8 ps
     - >= 0
   * - hold WNS func and shift, SS / TT / FF
     - +10.9 / +5.9 / +0.1 ps
     - >= 0, 10 ps uncertainty
   * - worst data slew (SS)
     - 90.8 ps
     - 110 ps
   * - clock-pin slew at TT
     - 37.3 ps
     - 60 ps
   * - port skew (clk, SS)
     - 22.3 ps
     - 41.65 ps
   * - static IR drop VDD / VSS
     - 1.79% / 1.24%
     - 3%, SRAMs at 7.2 mW
   * - power on the workload (TT)
     - 154.3 mW (SRAMs 126.9 mW)
     - estimate
   * - line and branch coverage
     - 99.5%, 99.1%
     - 90%
   * - mutants, control mutants
     - 30 of 30, 17 of 20
     - 85%, 70%

The five worst setup paths (timing/func/SS/setup.rpt), slack in ns::

    col_data[112] -> u_packer.u_ingress.skid_data[112]   0.0113
    col_data[169] -> u_packer.u_ingress.skid_data[169]   0.0141
    col_data[11]  -> u_packer.u_ingress.skid_data[11]    0.0142
    col_data[5]   -> u_packer.u_ingress.out_data[5]      0.0142
    col_data[52]  -> u_packer.u_ingress.skid_data[52]    0.0147

All five are column inputs. The 550 ps input budget leaves 253 ps at 833 ps for the port buffer, the wire from
the west pins to the skid registers and their setup, so the port budget limits them.

The five worst hold paths (timing/func/FF/hold.rpt, the same in shift), slack in ns::

    u_sumcheck.held_t[12]          -> u_array.g_row[6]...multiplier_cell.weight_q[7] (SI)   0.0001
    u_sumcheck.held_t[2]           -> u_array.g_row[6]...multiplier_cell.weight_q[6] (SI)   0.0002
    u_sumcheck.plan_poly           -> u_sumcheck.tag_index[2][7] (SI)                       0.0003
    u_array.g_row[6]...acc_bytes[3] -> u_array.weight_q[49] (SI)                            0.0008
    u_sumcheck.c2[24]              -> u_weight_store.g_bank[2].u_sram.rdata[29] (SI)        0.0014

Each is a scan hop, QN straight into the next flop's SI, between flops on different gated branches of the tree
(the sumcheck's held-value gate against the array's operand gate, 26 ps apart at FF). The 10 ps uncertainty
and the skew between the branches limit them. The repair aimed at 2 ps and left these under it, which is what
the margin above the rule is for; they meet the rule.

The own checks on the grade (make grade-checks, on this sign-off's files) passed: utilization 56.46% at the
floorplan stage, SLVT 4.40% of the cells, hold buffers 0.91% of the cell area, clock slew at every tree pin at
most 67.7 ps (SS), 59.9 ps (TT) and 58.4 ps (FF) in both modes, all eight chains shifted, and the four-state
reset run.

Pins
----

The pin check of the views (make check-pins, checks/compare_pins.py) compared the abstract of the layout
above with A0's and failed::

    pins: FAIL, 703 differences from the 744 pins and outline of build/views/rsu.lef

The floorplan had placed the pins anew from the grade's netlist, on the same edges and layers but in another
order. The grade's floorplan now copies every signal pin of A0's grid-stage DEF, layer and shape
(flow/rsu/floorplan.tcl, copy_pins), and the check passes::

    pins: PASS, 744 pins and the outline of build/rsu_1200/views/rsu.lef equal those of build/views/rsu.lef

With A0's pins the layout changed throughout. Global routing still ended at zero overflow with the settings
above, and a sign-off run of slack on it gave setup +10.2 ps and::

    fail hold/func/FF: -0.002124 ns (at least 0), u_expander.multiplier.a5_q[0][30]$_DFF_P_/QN to
      u_weight_store.request_addr[21]$_DFF_P_/SI; 5 of 32591 endpoints miss, by 0.003884 ns in all

Hold on routes
--------------

The repair aims at 2 ps before the last global route, and the last global route and detailed routing then
moved the scan hops by up to 3 ps. Raising the margin moved setup as much, because the column inputs are
both the tightest setup paths and hold paths (their minimum input delay is 0):

.. list-table::
   :header-rows: 1

   * - Hold margin (ps)
     - Router's estimate, routed: setup SS / hold FF (ps)
     - Sign-off slack: setup / hold (ps)
     - Hold buffers
   * - 2
     - +14.7 / -1.0
     - +10.2 / -2.1
     - 1,641
   * - 3
     - +1.2 / -0.1
     - -5.5 / -1.6
     - 1,856
   * - 4
     - -3.7 / -0.5
     - not run
     - 2,117
   * - 6
     - -5.4 / +3.6
     - not run
     - 2,539
   * - 8
     - +0.2 / +3.3
     - not run
     - 3,244

So the margin stays at 2 ps, and a stage on the routed database (flow/hold_mend.tcl) mends what the routes
left: it extracts the routed wires, finds every end under 3 ps of hold slack in either mode at either corner,
gives each one delay cell (HB1xp67) where its setup slack at SS is at least 50 ps, legalizes the new cells
with every other cell locked, and routes the touched nets again. The 3 ps cover the router's estimate, which
read hold on routes about 1 ps more hopefully than sign-off. On the layout with A0's pins it found 24 ends,
mended all 24 (18 scan hops, 4 column inputs, 2 SRAM data pins) and routed with 0 violations; the routed
estimate moved to setup +14.7 ps and hold at FF +3.0 ps.

Hold room for chip timing
-------------------------

Release 1.1 first left the grade at +0.7 ps of hold at FF, on scan hops. The sign-off command's notes on
closing (asap7, at 20,000 cells and more) record that timing a whole chip flat, with a block's netlist and
parasitics in it, read hold inside the block 4 to 6 ps worse than the block's own run. The grade is handed off
with its netlist and SPEF, so it keeps that room, and only the mend on routes changed. Each trial reran the mend
and the final stage on the routed database of the release layout (the detailed route above, unchanged), and a
sign-off run of slack and electrical judged the result (``signoff run signoff/rsu_1200.toml --only
slack,electrical`` in a work tree of commit 2861c8c with the mend's settings and script edited as listed; both
checks passed in each):

.. list-table::
   :header-rows: 1

   * - Mend margin (router's estimate)
     - Ends under it / mended / left for want of setup
     - Hold buffers in all (cell area)
     - Sign-off setup SS / hold FF (ps)
   * - 3 ps at every end (release 1.1 as first signed off)
     - 24 / 24 / 0
     - 1,665 (0.81%)
     - +10.2 / +0.7
   * - 8 ps at every end
     - 487 / 476 / 11
     - 2,117 (1.03%)
     - +9.9 / +5.4
   * - 10 ps at every end
     - 975 / 937 / 38
     - 2,578 (1.25%)
     - +9.7 / +7.1
   * - 10 ps at ends launched inside the block, 3 ps at ends launched at a port (taken)
     - 717 / 717 / 0
     - 2,358 (1.15%)
     - +10.4 / +6.9 (shift), +7.1 (func)

The router's estimate reads these scan hops 2 to 3 ps more hopefully than sign-off does, so a margin of 10 ps on
routes leaves about 7 ps in sign-off. With 10 ps at every end, 256 of the mended ends were D pins of the
column and challenge ports' ingress registers, whose worst hold path starts at an input port: their hold is
the port's minimum input delay, counted by sign-off from the mean clock arrival, and in the first release 1.1
layout, with no buffer on them, sign-off read the worst column input at +7.8 ps at FF (col_data[133] into
skid_data[133]). A buffer there spends the column inputs' setup: skid_data[145] went from +48.3 to +9.7 ps
and became the worst setup path. The taken mend (flow/hold_mend.tcl, settings in flow/rsu_1200/clock.tcl) reads
the paths of each end from different start pins, worst first, and applies 10 ps to the paths that start inside
the block and 3 ps to those that start at an input port. It mended 713 ends launched inside the block and 4
launched at ports, and left none. The worst hold at FF is then a data store SRAM write-data pin (wd_in,
+7.1 ps, on the typical-only SRAM view) in func, and scan_in[7] into the register chain's first flop (+6.9 ps)
in shift; setup came out 0.2 ps better than before, on the column inputs.

Release layout
--------------

.. image:: ../doc/images/rsu_1200_units.png

The routed grade, cells coloured by unit (make grade-layout-unit-picture with
UNIT_PICTURE_DEF=build/rsu_1200/layout/final.def, in the release build below): A0's columns and pins, with the
channel between the weight columns left sparse by its density cap, and the mend's hold buffers (yellow) spread
over the array band and the store columns' pin edges.

The layout of release 1.1 is the one above with the taken mend (A0's pins, 10 ps inside and 3 ps at ports). Its
placement is that of the layout first signed off in release 1.1 (-26.4 ps of setup at SS, 3.2% of the period,
before timing repair), and only the mend and the final stage differ. ``make grade-signoff`` in a clean checkout
of commit 7d08dfc with build/ empty built it (whole sign-off runs, release 1.1) to the DEF with sha256
68d6c0bb..., the DEF of the trial above, and its sign-off run gave SIGNOFF PASS. Slack in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - func
     - +10.4 / +89.9 / +122.4
     - +22.6 / +15.2 / +7.1
   * - shift
     - +641.7 / +706.6 / +740.8
     - +22.6 / +15.2 / +6.9

The five worst setup paths (timing/func/SS/setup.rpt, path group clk), slack in ns::

    col_data[48]  -> u_packer.u_ingress.out_data[48]    0.0104
    col_data[18]  -> u_packer.u_ingress.skid_data[18]   0.0105
    col_data[194] -> u_packer.u_ingress.out_data[194]   0.0132
    col_data[164] -> u_packer.u_ingress.out_data[164]   0.0170
    col_data[7]   -> u_packer.u_ingress.out_data[7]     0.0171

The column inputs' port budget limits them, as before: 253 ps inside the block at 833 ps for the port buffer,
the wire from the west pins and the skid registers' setup.

The five worst hold paths at FF (timing/func/FF/hold.rpt and timing/shift/FF/hold.rpt), slack in ns::

    shift: scan_in[7] -> u_reg_port.u_chunks_cross.u_sync.stage1[13] (SI)                0.0069
    func and shift: u_data_store.request_wdata[190] -> data bank 1 SRAM wd_in[62]          0.0071
    func and shift: u_data_store.request_wdata[436] -> data bank 3 SRAM wd_in[52]          0.0072
    func and shift: u_data_store.request_wdata[152] -> data bank 1 SRAM wd_in[24]          0.0077
    func and shift: u_data_store.request_wdata[144] -> data bank 1 SRAM wd_in[16]          0.0079

The first is the register chain's scan input, a port-launched end that the mend held to 3 ps by its estimate
and sign-off reads at 6.9 ps. The others are the data store's write-data registers into the SRAMs, whose hold
time comes from the typical-only SRAM view derated by 10%; the mend held them to 10 ps by its estimate. The
scan hops out of the expander multiplier's gated stage that limited the first release 1.1 layout (+0.7 ps)
now read +7.9 ps or more.

Cell account of this layout (checks/cell_account.py on the release build's DEFs and logs):

.. code-block:: text

    kind                                     synthesis scan swap placed clock tree routed
    macro                                    12        12        12     12         12
    tap and end cap                          0         9612      9612   9612       9612
    clock tree                               0         0         0      499        499
    hold buffer                              0         0         0      1264       2358
    port buffer                              0         0         0      700        700
    scan enable tree and scan-out gate       0         0         675    593        593
    slew, load and fanout repair (load_slew) 0         0         2454   2801       2857
    timing buffer (rebuffer)                 0         0         22765  21512      21512
    logic rebuilt by setup repair (remap)    0         0         0      1689       1689
    register or clock gate of the RTL        15302     15302     15302  15302      15302
    logic from synthesis                     56943     56943     55516  53803      53803
    tie cell                                 1         1         1      1          1
    standard cells without taps and fill     72246     72246     96713  98164      99314

Of the 2,358 hold buffers, 1,264 come from the repair after the tree, 217 from the shift-mode repair, 160 from
the repair on global routes and 717 from the mend on detailed routes (the stages' logs). Against the first
release 1.1 layout (98,621 cells, 1,665 hold buffers) the mend's 693 more buffers are the whole difference.

What A0 and B0 kept
-------------------

The grade changed shared files of the flow (flow/rsu/setup.tcl, clock.tcl and route.tcl, flow/size.tcl,
flow/global_place.tcl, flow/global_route.tcl, flow/cts.tcl, flow/shift_hold.tcl, flow/lib/clock.tcl and the
synthesis and layout make rules), each with A0's setting as the default. A0 rebuilt from these files, at
commit c7788b2 and again with the changes of commit 5622704, gave the netlist and DEFs of release 1.0's build
(clean checkout of commit 24ea098) byte for byte. The sha256 of each, the same in all three builds::

    1a6c4c1ab4f7ec9fd596dd61e061d8cdf250e82a5d2ef7644802d0939cd8fd4e  build/synth/rsu.v
    b2c19dc82324b42fe15f29e25507b8336ac4721025d655b868d2360214d9e636  build/layout/placed.def
    856788b735b36b516bedbff75ebdbf4cc002fd52aaa96e78426a4567991f8203  build/layout/final.def

The RTL, the testbench and A0's and B0's constraints and sign-off configurations are unchanged, so the B0 ECO
starts from the same database. The grade's later change, the mend on routes, touches flow/hold_mend.tcl and
flow/rsu_1200/clock.tcl, which A0 and B0 do not run; the clean build of commit 7d08dfc gave A0's netlist and
routed DEF with the hashes above once more (whole sign-off runs, release 1.1).
