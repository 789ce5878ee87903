Compact derivative
==================

The compact derivative (configuration rsu_compact) is the 1.0 GHz block in a die of 249.156 x 199.260 um
(49,647 um2, 89.9% of A0's 55,196 um2), signed off at B0's rules. It lays out A0's synthesized netlist
(sha256 1a6c4c1a...) unchanged: the RTL, clock and cell area are A0's, and the area that the smaller outline
needs comes from the floorplan and the layout's repair. This record covers the floorplan candidates, the cell
account, the first sign-off runs and the paths that limit the layout. Every layout here ran on 4 threads in
all stages, and took 2 to 4 minutes from the floorplan to the routed, filled database.

Floorplan candidates
--------------------

Each candidate ran from the floorplan to global routing with the derivative's constraints and hold settings.
The band is the width between the two inner store columns, its cells and density are read from the placed DEF
by the floorplan check, overflow is the router's final congestion total (the flow stops before detailed
routing at any overflow), and setup is the worst slack at SS after the tree and its repair (router's
estimate, func). Overflow and density decided; the congestion map and layer picture of each showed where.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 13 8 9 21

   * - Run
     - Floorplan and settings
     - Band (um)
     - Band cells (um2, density)
     - Overflow (tracks)
     - Setup after tree (ps)
     - Kept or dropped, and why
   * - P0
     - A0's order and widths in the new die (the band takes what is left)
     - 57.23
     - 6,870, 0.617
     - 12
     - +26.9
     - dropped: the band is 10 um short and its cells spill into the channels (C1)
   * - A1
     - both pairs back to back (outer columns facing the packer channel and the east band), ingress 8.64,
       packer 38.88, east 23.76; A0's routing cuts (M2 0.45, M3 0.35)
     - 68.03
     - 8,272, 0.624
     - 5
     - +36.8
     - overflow on M2 and M3 in the weight pair's gap mouths and on M6 over the weight pair
   * - A2
     - A1 with the grade's cuts (M2 0.40, M3 0.30)
     - 68.03
     - 8,272, 0.624
     - 2
     - +36.8
     - the same places, one track each
   * - A3
     - A2 with no buffers kept by timing-driven placement
     - 68.03
     - 8,034, 0.606
     - 4
     - +27.5
     - 15,500 fewer cells; M6 over the weight pair near its gap went to 80 to 90%, where the outer weight
       banks' buses and the 389 east nets all cross both weight columns
   * - A4
     - A3 with routability-driven placement
     - 68.03
     - 8,034, 0.606
     - 4
     - +27.5
     - the same placement; the placer found nothing to swell
   * - A5
     - A3 with cuts M3 0.25, M6 0
     - 68.03
     - 8,034, 0.606
     - 6
     - +27.5
     - dropped: the M6 crossing is a demand, not a cut
   * - A6
     - A3 with ingress 6.48 (strip 5.4) and east 25.92
     - 68.03
     - 7,820, 0.583
     - 10
     - -1.7
     - dropped: the narrower ingress band overflowed at the west pins
   * - B1
     - data pair back to back, weight pair facing the band as in A0 with a 7.56 um weight channel, east 17.28;
       A3's cuts and no buffers kept by placement
     - 69.11
     - 8,261, 0.598
     - 16
     - +34.2
     - the M6 crossing cleared; the nets into the east strip overflowed, as at 12.96 um in A0
   * - B2
     - B1 with weight channel 8.64, east 16.2
     - 69.11
     - 8,257, 0.597
     - 9
     - +30.8
     - the same, less
   * - B3
     - B1 with east 19.44 (A0's) and packer 36.72
     - 69.11
     - 8,222, 0.595
     - 2
     - -74.9
     - M3 at the transposes' pin edge and at the inner weight column's gap mouth; the tree's repair put a
       hold delay cell on the column inputs
   * - B4
     - B3 with the M3 cut at 0.25
     - 69.11
     - 8,222, 0.595
     - 1
     - -74.9
     - one M6 track left
   * - B5
     - B4 with packer 38.88 (band 66.95)
     - 66.95
     - 7,999, 0.613
     - 3
     - +25.5
     - dropped: the band's vertical layers filled
   * - B6
     - B4 with ingress 10.8, packer 34.56
     - 69.11
     - 8,264, 0.598
     - 2
     - +23.2
     - dropped: the packer channel's vertical layers filled
   * - B7
     - B4 with a global placement density of 0.60
     - 69.11
     - 8,030, 0.595
     - 0
     - -155.7, +52.5 at global route
     - kept: zero overflow, 0 routing violations, setup +58.8 ps on the routed wires

Three different arrangements were tried: A0's order (P0), both pairs back to back (A), and only the data pair
back to back (B). The A runs showed the cost of turning the weight pair: its outer banks' request and read
buses then cross both weight columns on M6 beside the 389 east nets. The B runs keep those buses crossing one
column, as in A0, and the 6.48 um that the data pair gives back went to the band and the packer channel. The
last overflow was the band's vertical layers at a placement density of 0.62; at 0.60 the placer spreads the
band's 8,030 um2 to a measured 0.595 and routing closes.

The setup after the tree in B3, B4 and B7 came from the tree's hold repair, which put HB3 delay cells on
column inputs and legalized some of them across the transpose column, where the ingress band was crowded
(col_data[129]: a 195 ps delay cell at x 45.3 um for a port buffer at x 10.3 um). The repair on routes took B7
back to +52.5 ps. The chosen layout still has 41 delay cells behind column input buffers and 7 behind challenge
input buffers, which the 420 ps and 570 ps that those ports leave inside the block carry.

The chosen floorplan was reviewed against the data flow before its first full layout (RSU design review,
compact derivative).

Cell account
------------

checks/cell_account.py counts each stage's cells by the names that the tools give them, and with the cell LEFs
their area. A0's layout against the derivative's final settings (commit 3fa5a0d), once with the buffers of
timing-driven placement kept, as in A0 and the grade, and once without them, the derivative's setting. Setup is
the router's estimate at SS after the tree:

.. code-block:: text

    area (um2)                               A0 tree kept tree none tree A0 routed none routed
    clock tree                               118.4   98.2      318.6     118.4     318.6
    hold buffer                              200.1   103.7     90.5      354.1     153.3
    port buffer                              51.5    52.0      51.4      52.7      51.4
    scan enable tree and scan-out gate       53.5    67.1      66.9      53.4      66.4
    slew, load and fanout repair (load_slew) 111.2   214.6     1137.4    113.0     1155.3
    timing buffer (rebuffer)                 1151.2  1687.3    425.3     1158.7    425.3
    logic rebuilt by setup repair (remap)    139.2   194.3     54.9      138.7     55.1
    register or clock gate of the RTL        5649.4  5716.4    5693.2    5652.1    5692.8
    logic from synthesis                     6489.5  6463.1    6643.9    6480.1    6643.8
    standard cells without taps and fill     13964.0 14596.7   14482.1   14121.3   14562.0

    cells                                    93,258  100,757   93,729    95,146    94,821
    setup after the tree (ps)                        +32.5     +45.0
    global-route overflow (tracks)           0       1         0         0         0

Timing-driven global placement buffers the nets whose slew and load it expects to miss, and keeps the buffers.
With the 110 ps limit it added 1,963 um2 of cells (GPL-1013, 24,957 of them still there after the tree). The
nets behind them are those behind A0's 17,264 timing buffers: weak scan flops (SDFHx1 4,498 in A0), inverters
behind QN-only flops, full adders and XOR gates. Without them, placement's own design repair meets the limit
(8,505 slew and 258 capacitance violations, 13,042 buffers, 4,011 cells resized), the tree's repair reaches
12.5 ps more setup with 7,028 fewer cells and 115 um2 less area, and global routing closes, where the kept
buffers left one track of overflow. The routed layout holds 12,202 slew and load buffers (1,155 um2), behind
SDFHx1 2,909, SDFHx2 901, inverters 4,316, full adders 751 and XOR gates 490; A0's placement found 240 slew
violations at its 150 ps limit against 8,505 at 110 ps here.

The clock tree has 1,103 buffers on clk (A0: 419): its builder caps a leaf at 64 pins and made 804 leaves for
15,038 sinks at a 20.5 ps skew. Sizing the weak flops before buffering, and the tree's leaf sizes, were not
tried.

Hold buffers: 2,113 in all (153.3 um2, 1.05% of cell area), 581 of them from the mend on routes. A0 has 4,383,
most of them at the SRAM pins, where A0's repair padded ends that met hold narrowly; the derivative pads no end
that meets its margin.

First sign-off and the hold room
--------------------------------

``signoff run signoff/rsu_compact.toml -j 4`` on the layout of candidate B7 (commit 965d7ca, 47 minutes) passed
every check but record, which had no row for the new configuration yet::

    figures: ... die_area_um2=49647 core_area_um2=47518 cell_area_um2=14409 power_mw=128.63
             setup_slack_ns=0.074586 hold_slack_ns=0.002716 ... chunk_cycles_beyond_array=6357
    SIGNOFF FAIL rsu_compact (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

Hold at FF was +2.7 ps, on a scan hop that starts inside the block, where the mend on routes was meant to keep
10 ps by the router's estimate::

    Startpoint: u_data_store.g_bank[0].u_sram.rdata[93]$_DFFE_PP_  (clock at 134.8 ps, an ungated leaf)
    Endpoint: u_packer.u_corner_turn.grid[1538]$_DFF_P_ (SI)     (clock at 160.0 ps, behind the corner turn's gate)
                              0.0100    0.1700   clock uncertainty
                                        0.0027   slack (MET)

The design review of the chosen floorplan found it too (C3). The mend, read again with its own scenes on the
routed database, showed a clock uncertainty of 5 ps in place of 10: the derivative's settings did not name its
mode files, so the shift-hold stage and the mend read A0's constraints. They name them now (commit 3fa5a0d). The
mend then found 581 ends under its margins where it had found 43, and a sign-off slack run on that layout read::

    figures: period_ns=1 setup_slack_ns=0.051766 hold_slack_ns=0.005998

with the worst end launched inside the block at +7.3 ps (u_packer.g_memory[2].u_sram.rdata[185] into the
corner turn) and the worst port-launched end at +6.0 ps (reg_wdata[0]).

Pins over the whole edge
------------------------

A0's pins share places on their two layers, so its east pins take only 101 um of the edge (C7). Stretching each
edge's pins over the whole edge less 4 um at each corner, in A0's order and on A0's layers, spreads the east
buses over the weight pair's height. Global routing then overflowed by 3 tracks (M2 at the data gap's mouth in
the band, M6 at the transposes' pin edge), against 0 with A0's spread, and setup after the tree was +27.1 ps.
The derivative keeps A0's spread, scaled to its edges.

Sign-off in the release build
-----------------------------

The derivative's lane of ``make signoff`` on a clean checkout of commit 61115b7 laid out the same routed DEF as
the work tree of commit 3fa5a0d (sha256 c225f933fb3b...) and ran ``signoff run signoff/rsu_compact.toml -j 4
--record`` beside A0's sign-off (runs/signoff.rst, release 1.2)::

    SIGNOFF PASS rsu_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
    figures: die_area_um2=49647 core_area_um2=47518 cell_area_um2=14562 placed_cells=94821
      setup_slack_ns=0.051766 hold_slack_ns=0.005998 power_mw=129.54 ir_drop_pct=1.42
      clock_skew_ns=0.0256 port_skew_ns=0.0087 router_violations=0 drc_violations=0

The five worst setup paths at SS (func, clk; shift and reg_clk have 785 ps or more) and what limits each:

.. list-table::
   :header-rows: 1
   :widths: 9 50 41

   * - Slack
     - Path
     - What limits it
   * - +51.8 ps
     - u_array.g_row[5]...g_cell[0].multiplier_cell.weight_q[4] to u_array.tree_q[0][6]
     - the GF(2^8) product and the batching XOR tree across the array's rows (13 levels), launched behind the
       array's clock gate at 284 ps
   * - +59.0 ps
     - u_array.g_row[9]...g_cell[1].multiplier_cell.weight_q[7] to u_array.tree_q[0][13]
     - the same tree
   * - +59.8 ps
     - u_array.g_row[0]...g_cell[1].multiplier_cell.operand_q[6] to u_array.tree_q[0][14]
     - the same tree, from the packed-row operand
   * - +67.4 ps
     - u_sumcheck.multiplier.p3_q[13][1] to u_sumcheck.multiplier.p[127]
     - the last stage of the sumcheck's GF(2^128) multiplier, its Karatsuba XOR tree
   * - +69.3 ps
     - u_sumcheck.multiplier.p3_q[40][7] to u_sumcheck.multiplier.p[123]
     - the same stage

The worst hold paths at FF (func and shift alike):

.. list-table::
   :header-rows: 1
   :widths: 9 50 41

   * - Slack
     - Path
     - What limits it
   * - +6.0 ps
     - reg_wdata[0] to u_reg_port.write_data[0]
     - the port's minimum input delay of 0; the mend keeps 3 ps at port-launched ends
   * - +6.5 ps
     - col_data[41] to u_packer.u_ingress.out_data[41]
     - the same, with a delay cell from the tree's repair behind the port buffer
   * - +6.5 ps
     - reg_req to u_reg_port.request
     - the same
   * - +6.7 ps
     - col_data[243] to u_packer.u_ingress.out_data[243]
     - the same
   * - +7.3 ps
     - u_packer.g_memory[2].u_sram.rdata[185] to u_packer.u_corner_turn.grid[1657] (SI)
     - the worst end launched inside the block: a scan hop from an ungated leaf into the corner turn's gated
       branch, mended to 10 ps by the router's estimate

Sign-off's hold report lists ten paths a group, so every end launched inside the block keeps at least +7.3 ps
at FF, the room that timing of the whole chip needs (4 to 6 ps). At SS the worst hold is +24.5 ps
(reg_wdata[0]) and +29.8 ps inside the block.

.. image:: ../doc/images/rsu_compact_units.png

The routed layout, cells coloured by unit (make compact-layout-unit-picture on its final DEF): the transposes
west, the data pair back to back with the data store's registers (cyan) west of it in the packer channel, the
band with the weight expander (orange) at the top, the subfield array (green) in the middle and the sumcheck
engine (red) at the bottom and spilling into the data pair's gap, the weight store's registers (olive) in the
weight channel, and the port registers at the west and east pins.

Run time and memory of make signoff are in runs/signoff.rst, release 1.2.

Release 1.3, base layers with spare cells
-----------------------------------------

Release 1.3 lays the derivative out again with spare cells in its base layers (RSU specification, compact
derivative, spare cells). Before the base's first full layout, each placement with the spares in ran to the
repaired global route, and we recorded its band density, overflow and setup (M4). Every run laid out A0's
netlist on 4 threads with the derivative's settings. Setup is the flow's estimate at SS on the placed design,
and overflow is the router's final total after the repair on routes, with the edges that the congestion report
and the congestion map showed.

.. list-table::
   :header-rows: 1
   :widths: 15 21 10 11 12 31

   * - Run
     - Change
     - Placed cells
     - Placed setup (ps)
     - Band density (cells, um2)
     - Overflow after repair (tracks) and where
   * - release 1.2 layout
     - no spares
     - 85,676
     - -61.6
     - 0.595 (8,037)
     - 0
   * - trial 1
     - spares at the unit medians and port points
     - 85,878
     - -60.6
     - —
     - 4 (M3 1, M6 3): the transposes' pin edge at (43.9, 73.5) um, the weight column's west edge at x 185.8 um,
       y 120 to 123 um
   * - trial 2
     - each cluster moved to the emptiest bin near its point
     - 85,881
     - -63.9
     - 0.596 (8,046)
     - 4 (M2 2, M3 1, M6 1): the transposes' pin edge at (43.9, 73.5) um, the weight store's gap corner at
       (185, 88) um
   * - trial 2, router capacity
     - M2 cut 0.35 and M6 0.0 on trial 2's tree
     - —
     - —
     - —
     - 2, rejected: not a fix, and it gives the global router capacity that detailed routing may not have
   * - trial 2, routability-driven placement
     - global placement with -routability_driven
     - placement identical to trial 2's
     - —
     - —
     - 4: the option changed nothing in this placer
   * - trial 2, detailed route
     - routed from trial 2's global route with its 4 tracks over
     - —
     - +31.4 (routed)
     - —
     - the router left 0 violations

The flow's placed reports of the two trials::

    trial 1  standard cells 85878 (SLVT 2.1%), area 13387.0 um2, utilization 64.92%
             setup: worst slack -60.6 ps, TNS -980.2 ps
    trial 2  standard cells 85881 (SLVT 2.1%), area 13387.0 um2, utilization 64.92%
             setup: worst slack -63.9 ps, TNS -940.2 ps

and the report of trial 2's detailed route, before the mend on routes::

    standard cells 90450 (SLVT 0.8%), area 14823.5 um2, utilization 67.94%
    hold buffers 1552, 107.8 um2 (0.73% of cell area)
    setup at slow: worst slack 31.4 ps, TNS 0.0 ps
    hold at slow: worst slack 6.8 ps, TNS 0.0 ps
    hold at fast: worst slack -2.4 ps, TNS -2.6 ps

The detailed route took 25 s of elapsed time at 4 threads by the router's log. The hold at FF is mended by the
last stage on the routed database, as in every layout of the derivative.

Cause. The edges over capacity hold chains of slew and load repair buffers. At the transposes' pin edge they
carry the write data from the ingress strip, at x about 9.6 um, over the transpose column to the pin strip at x
about 45.5 um, where they drive the transposes' wd_in pins. In the weight store's gap they carry nets from the
band to the east. Release 1.2's layout was at capacity in both places, and the spares perturb the placement
enough to move the repair there: 14 more clock sinks and scan-enable loads, and a new chain order. Moving the
clusters to empty bins (trial 2) moved one of the edges but did not clear the overflow, since the overflow
follows the repair and not the spares' own cells.

Band room. The spares took about 9 um2 of the band (0.595 to 0.596, against the floorplan check's bar of 0.60),
so the room did not need the weak flops sized up. Sizing was not tried, and the cell account has no before and
after for it.

Decision. The derivative's flow starts detailed routing with up to 8 tracks over, each edge at most one track
over on its layer, and its detailed route must then end with no violation. The flow enforces both, and stops
where either fails. We record this as a deviation from zero overflow before detailed routing, which A0, B0 and
the grade keep. Trial 2's plan is the base's.

Base 1
~~~~~~

The base layers' first layout in this build, base 1 (the flow of commit 3d820b8), is trial 2: its spare report,
placed report and detailed-route report equal trial 2's byte for byte. Its repaired global route ended with 4
tracks over, as allowed, and its detailed route with no violation. The flow's final report, whose slacks are the
flow's own estimates::

    standard cells 91276 (SLVT 0.8%), area 14883.7 um2, utilization 68.07%
    hold buffers 2378, 168.0 um2 (1.13% of cell area)
    setup at slow: worst slack 31.4 ps, TNS 0.0 ps
    hold at slow: worst slack 27.2 ps, TNS 0.0 ps
    hold at fast: worst slack 7.2 ps, TNS 0.0 ps

The scan chains came out at 2,150 flops (chains 0 to 5), 2,151 (chain 6) and 124 (chain 7), against 2,148 or
2,149 and 123 in release 1.2's layout. The layout took about 8 minutes from the floorplan to the final stage at
4 threads, and its views about 35 minutes, written in single-thread sessions one after another. Base 1's
sign-off ended SIGNOFF PASS with 29 checks passed (worst setup +48.9 ps at SS, worst hold +4.4 ps at FF in shift
mode), but its own hold-reserve check failed (below).

Base 2 and base 3: hold reserve inside the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Base 1's own checks read 6.98 ps of hold at FF at u_data_store.g_bank[1].u_sram.u_macro/wd_in[73], launched at
u_data_store.request_wdata[201], against the 7 ps that the base and the stepping must keep at ends launched
inside the block (RSU specification, metal stepping). Its ports kept 6.82 ps in func and 4.41 ps in shift,
against 3 ps. Sign-off passed, because its hold bar is a slack of 0 with the 10 ps uncertainty counted.

Base 2 (the flow of commit 8eb54bf) raised the mend's margin inside the block from 10 ps to 12 ps, still in one
round. It mended 1,383 ends and added 557 hold buffers, and its sign-off passed again with 29 checks, but its own
check read 6.98 ps at the same pin.

Cause. The mend gives each short end one BUFx2 a round. In base 2 wd_in[73] stood at 2.74 ps by the flow's
estimate before the mend and took its one cell. After the same first round in base 3 the flow's estimate read
9.29 ps there, where base 2's sign-off read 6.98 ps, so the cell lifted the pin by about 6.5 ps and sign-off
reads it about 2.3 ps below the estimate. A higher margin gives more ends their cell, but no end a second one.

Fix. Base 3 (commits 49377c5 and 60d889f) runs the mend a second time on the first round's routes, with the same
margins (make stage hold_mend_again, flow/hold_mend_again.tcl). Its first round mends the same 1,383 ends as
base 2's. The second round found 84 ends under the margin, wd_in[73] first among the SRAM pins, and gave each a
cell, with none left for want of setup (build/rsu_compact/layout/hold_mend_again.rpt)::

    ends under 3 ps of hold slack from a port or 12 ps from inside the block: 84
    mended 84:
      u_weight_store.g_bank[3].u_sram.rdata[111]$_DFFE_PP_/SI (hold 7.759460 ps from inside, setup 797.4 ps)
      u_data_store.g_bank[1].u_sram.u_macro/wd_in[73] (hold 9.291046 ps from inside, setup 699.21 ps)

Base 3's own hold-reserve check, in make compact-checks on its sign-off database and FF parasitics::

    hold reserve (mode func, corner FF): inside worst 9.54 ps, bar 7.0 ps, pass, u_expander.multiplier.p3_q[33][3]$_DFF_P_/QN to u_expander.g_challenge[1].value[103]$_DFF_P_/SI
    hold reserve (mode func, corner FF): port worst 6.83 ps, bar 3.0 ps, pass, reg_write to u_reg_port.write$_DFF_P_/D
    hold reserve (mode shift, corner FF): inside worst 9.54 ps, bar 7.0 ps, pass, u_expander.multiplier.p3_q[33][3]$_DFF_P_/QN to u_expander.g_challenge[1].value[103]$_DFF_P_/SI
    hold reserve (mode shift, corner FF): port worst 4.41 ps, bar 3.0 ps, pass, scan_in[7] to u_reg_port.reg_rdata[19]$_DFFE_PP_/SI

The worst end inside the block is now a scan hop in the weight expander, from its multiplier into a challenge
register.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Item
     - Base 1
     - Base 2
     - Base 3
   * - flow
     - commit 3d820b8
     - commit 8eb54bf
     - commit 60d889f
   * - mend on routes
     - one round, 10 ps inside
     - one round, 12 ps inside
     - two rounds, 12 ps inside
   * - ends mended
     - not recorded
     - 1,383
     - 1,383, then 84
   * - hold buffers
     - 2,378 (168.0 um2, 1.13%)
     - 2,935 (208.7 um2, 1.40%)
     - 3,019 (214.8 um2, 1.44%)
   * - sign-off
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - hold reserve inside the block at FF (bar 7 ps)
     - 6.98 ps at wd_in[73], FAIL
     - 6.98 ps at wd_in[73], FAIL
     - 9.54 ps, PASS
   * - hold reserve at ports at FF, func and shift (bar 3 ps)
     - 6.82 and 4.41 ps
     - not kept
     - 6.83 and 4.41 ps

Base 3
~~~~~~

Base 3 is the base layers of release 1.3. The flow's final report, with the flow's own estimates::

    standard cells 91917 (SLVT 0.8%), area 14930.4 um2, utilization 68.17%
    hold buffers 3019, 214.8 um2 (1.44% of cell area)
    setup at slow: worst slack 31.3 ps, TNS 0.0 ps
    hold at slow: worst slack 28.9 ps, TNS 0.0 ps
    hold at fast: worst slack 7.2 ps, TNS 0.0 ps

Its sign-off (build/signoff/rsu_compact/report.json) ended SIGNOFF PASS with 29 checks passed, frozen, antenna,
levels, faults and record not applicable:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - TT
     - FF
   * - setup, func
     - +48.9 ps
     - +178.6 ps
     - +233.5 ps
   * - setup, shift
     - +780.3 ps
     - +856.2 ps
     - +895.5 ps
   * - hold, func
     - +30.0 ps
     - +18.4 ps
     - +6.8 ps
   * - hold, shift
     - +25.4 ps
     - +13.3 ps
     - +4.4 ps (scan_in[7])

- Worst data slew 105.0 ps at SS (limit 110 ps), clock-pin slew 44.7 ps at TT, clock skew 27.9 ps, port skew
  9.6 ps, clock latency 265.2 ps at SS.
- Static IR drop 1.42% on VDD and 1.18% on VSS, power 130.3 mW on the workload, both estimates on the
  typical-only SRAM views.
- 91,917 placed cells, 14,930 um2 of cells, 68.7% utilization as sign-off counts it.
- Coverage 99.5% of lines and 99.1% of branches, mutants 30 of 30 and control mutants 17 of 20, router 0
  violations, DRC and LVS passed.

Its own checks (make compact-checks) passed: utilization 62.42%, SLVT 0.76% (694 cells), hold buffers 1.44%,
clock slew at every tree pin 78.4, 69.4 and 66.9 ps at SS, TT and FF in both modes, all 8 chains shifted
(15,175 scan flops), the four-state run, the pins against A0's, 203 spare instances in place with none in use,
the hold reserve above, and the erratum run at revision 1 on the RTL and on the final netlist. The insertion
delays are base 1's, because the mend adds no clock cell.

The cell account of the routed base 3 (checks/cell_account.py): 15,302 RTL registers and clock gates, 56,656
cells of synthesis logic, 14,508 of slew and load repair (1,741 um2), 3,019 hold buffers, 852 of the clock tree,
700 port buffers, 676 of the scan enable tree and scan-out gates, 203 spare cells and ties (24.5 um2) and 1 tie,
91,917 standard cells without taps and fill.

Reproduction
~~~~~~~~~~~~

Clean clones with an empty build/ laid out the same databases as the working build:

- Commit 00d5614: A0's synthesized netlist (sha256 1a6c4c1a...), A0's routed DEF (856788b7...), B0's routed DEF
  (2272a357...) and the grade's routed DEF (68d6c0bb...), each equal to release 1.2's. At commit 60d889f the
  grade's routed DEF is again 68d6c0bb..., so the mend script's change left the grade as it was.
- Commit 60d889f: base 3's routed DEF (16441e3c...), the stepping's routed DEF (4c59e4f6...) and the stepping's
  reference netlist (b48fa8fc...). The GDS files differ, because they carry their write time.
- The erratum runs passed at revision 1 on A0's, B0's and the grade's RTL and final netlists of the clean clone.

Not run: the release build (make signoff SIGNOFF_FLAGS=--release from a clean checkout), so M2 stays open, and
the sign-off of A0, B0 and the grade in release 1.3, whose layouts equal release 1.2's, whose sign-off passed.
