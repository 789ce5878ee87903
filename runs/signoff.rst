Whole sign-off runs
===================

Both runs judged the routed layout of commit d58ba4d (final.def and final.gds), in modes func and
shift at SS, TT and FF, with 4 cores.

First run
---------

The first whole run (`make signoff`, 37 minutes) passed 28 checks and failed two::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 30 unread inputs not listed under [[allow]] what = "unread_input":
            reg_wdata[10], reg_wdata[11], reg_wdata[12], reg_wdata[13], reg_wdata[14] and 25 more
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for rsu: run once with --record, and commit it
    SIGNOFF FAIL rsu (not signed off): 28 passed; failed: structure, record

- reg_wdata[31:2] drive nothing because CONTROL[1:0] are the only writable register bits. The
  register port keeps the chip's 32-bit bus, so the bits are listed under [[allow]] with that reason.
- runs/signoff.csv did not exist yet, so the figures are recorded by the second run.

The project's own checks that ran after it passed: utilization 56.02%, SLVT 4.42%, hold buffers
3.05%, all eight chains shifted with 0 wrong bits, and no unknown control output after reset on the
netlist or the RTL. The clock-slew script failed in shift mode only because the second run had
already emptied the parasitics folder it reads; it was run again after the second run.

Main figures of the first run::

    setup_slack_ns=0.077671 hold_slack_ns=0.006025 clock_skew_ns=0.0304 port_skew_ns=0.0176
    clock_slew_ps=40.729 ir_drop_pct=0.649 power_mw=129.33 router_violations=0
    utilisation_pct=61.1 cell_area_um2=14616 die_area_um2=55196 synth_cells=71967
    bench_chunk_cycles=22741 bench_subfield_multipliers=32 bench_round_overhead_cycles=9

Notes from the run: paths through the memories, power and IR drop are estimates, since the SRAM
views are typical only and their power is the 6 mW each that the limits give; the DRC deck ran on 119
of the die's 594 windows, and 193,829 markers lie in 14 rules that stock blocks also break; LVS traces
metal and vias to the cell pins, with the SRAMs as black boxes; 17 of 47,948 RTL compare points in
the expander's multiplier output rest on 20,000 random cycles rather than a proof.

Second run
----------

With the allow entry (commit of the sign-off configuration after d58ba4d) and ``--record``, the
whole run passed every check, 38 minutes::

    PASS  structure    6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rsu: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures equal the first run's (runs/signoff.csv). Not applicable: frozen (no ECO yet), antenna
(the kit has no antenna rules), levels (one level), faults (no project-specific fault is listed) and
record (this run wrote the file). The next whole run compares against it.

A0 closure, from a clean checkout
---------------------------------

``make signoff`` on a fresh clone of commit 24ea098 with an empty build folder rebuilt synthesis and its
proof, the layout of the closed floorplan (runs/a0_closure.rst) to GDS and the views, then ran the command
with ``--record`` and the own checks, then B0 (runs/eco_b0.rst). The layout equalled that of the closure run
(the same final report, byte for byte). The A0 sign-off took 40 minutes::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rsu: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Lock was not applicable in that clone, since it stood where the locked limits cannot be found beside it. The
release runs below judged lock too. The own checks passed: utilization 56.02%, SLVT 1.64%, hold buffers 2.51%,
clock slew at most 66.2 ps at any tree pin (SS), 55.6 ps (TT) and 53.3 ps (FF) in both modes, all eight
chains shifted, the four-state reset run on the netlist and the RTL, and the probe build.

Main figures::

    setup_slack_ns=0.037077 hold_slack_ns=0.000511 (shift, FF) clock_skew_ns=0.0249 port_skew_ns=0.0096
    clock_slew_ps=46.557 ir_drop_pct=1.48 power_mw=128.63 router_violations=0 drc_violations=0
    cell_area_um2=14121 placed_cells=95146 wire_length_um=934284 die_area_um2=55196
    bench_chunk_cycles=22741 bench_round_overhead_cycles=9 mutants 30/30, control 17/20

Release runs
------------

After ``make signoff``, ``signoff run --release`` judged both configurations in the same clone of commit
24ea098, moved to stand beside the locked limits so that lock was judged too, one run at a time.

- signoff/rsu.toml, 40 minutes: ``SIGNOFF PASS rsu: 30 passed; not applicable: frozen, antenna, levels,
  faults``. Lock passed, and record compared the 17 figures with runs/signoff.csv (19 of 19 items passed).
- signoff/rsu_b0.toml, 42 minutes: ``SIGNOFF PASS rsu_b0: 31 passed; not applicable: antenna, levels,
  faults``. Lock, frozen, goals and record passed.

Release 1.1
-----------

A clean clone of commit b03de20 stood beside the locked limits, with build/ an empty cache folder. ``make -j4
signoff`` rebuilt A0 from the RTL to GDS and views, signed it off with --record, ran the own checks, then ran
B0's ECO, views, sign-off and own checks. To fit the session, the last step of the recipe, ``make grade-signoff``
(the grade's synthesis, proof, layout, views, sign-off with --record and own checks), was started by hand in the
same clone as soon as A0's own checks had passed, beside B0's step, and the recipe's own call of it was stopped
once that run had ended. That stopped duplicate printed ``checks: FAIL: check-clock-slew``, because its start
had emptied the sign-off folder that its checks read. Results (make signoff's A0 and B0 parts took 2 hours 10
minutes with make -j4, the grade's part 63 minutes)::

    SIGNOFF PASS rsu: 29 passed; not applicable: frozen, antenna, levels, faults, record
    checks: PASS
    SIGNOFF PASS rsu_b0: 30 passed; not applicable: antenna, levels, faults, record
    checks: PASS
    SIGNOFF PASS rsu_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
    checks: PASS

Lock passed in all three. A0's synthesized netlist and routed DEF, and B0's routed DEF, equal release 1.0's
byte for byte::

    1a6c4c1ab4f7ec9fd596dd61e061d8cdf250e82a5d2ef7644802d0939cd8fd4e  build/synth/rsu.v
    856788b735b36b516bedbff75ebdbf4cc002fd52aaa96e78426a4567991f8203  build/layout/final.def
    2272a357d0f9d7b745b68915e27150d107f9a81aa6920ac85ebe9af64660f167  build/eco/final.def

and A0's and B0's recorded figures came out as in runs/signoff.csv. The grade's DEF
(53cb3e87555fd5508d94bbd44f3e9b1b786e8b060bd4b8a0a63999ff96630a64) equals that of the working build from which
its run record was written. Grade figures::

    setup_slack_ns=0.010182 hold_slack_ns=0.000726 (FF) power_mw=154.44 cell_area_um2=14871
    wire_length_um=963749 synth_cells=72246 bench_chunk_cycles=22741 bench_round_overhead_cycles=9

The grade's own checks: utilization 56.46%, SLVT 7.66% of the cells, hold buffers 0.81% of the cell area
(1,665 cells), clock slew at every tree pin at most 86.0 ps (SS), 71.7 ps (TT) and 66.6 ps (FF) in both modes,
all eight chains shifted, the four-state reset run, and its 744 LEF pins and outline equal to A0's.

Then ``signoff run --release`` judged the configurations in the same clone, the grade's and A0's side by side
and B0's after A0's:

- signoff/rsu_1200.toml, 45 minutes: ``SIGNOFF PASS rsu_1200: 30 passed; not applicable: frozen, antenna,
  levels, faults``. Lock, goals and record passed (the 17 recorded figures within their bands).
- signoff/rsu.toml, 46 minutes: ``SIGNOFF PASS rsu: 30 passed; not applicable: frozen, antenna, levels,
  faults``.
- signoff/rsu_b0.toml, after A0's: ``SIGNOFF PASS rsu_b0: 31 passed; not applicable: antenna, levels,
  faults``. Lock, frozen, goals and record passed.

Release 1.1, the grade with hold room
-------------------------------------

The grade's layout above left +0.7 ps of hold at FF. Its mend on routes was then changed to keep 10 ps (by the
router's estimate) at ends launched inside the block and 3 ps at ends launched at a port (1.2 GHz speed grade,
hold room for chip timing); nothing that A0 or B0 runs changed. A clean clone of commit 7d08dfc stood beside the
locked limits, with build/ an empty cache folder:

- ``make -j4 views`` rebuilt A0 from the RTL to its views, which the grade's pin check reads. A0's netlist and
  routed DEF again equal release 1.0's (1a6c4c1a... and 856788b7...), and its Liberty, LEF, netlist and SDC
  views equal those of the b03de20 build.
- ``make eco`` stopped at its first rule, since B0's ECO reads A0's sign-off, which this build did not run. B0
  was not rebuilt here; its figures are those of the b03de20 build above.
- ``make grade-signoff``, 78 minutes: synthesis and its proof, the layout to GDS and views, the sign-off run with
  --record, and the own checks::

    SIGNOFF PASS rsu_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
    figures: setup_slack_ns=0.010406 hold_slack_ns=0.006937 power_mw=154.48 cell_area_um2=14922
      wire_length_um=9.6411e+05 synth_cells=72246 bench_chunk_cycles=22741 bench_round_overhead_cycles=9
    checks: PASS

  The routed DEF (sha256 68d6c0bb68b7062ff4d1aeafc226d25478c94f7a700cba7d115d022ec808fc14) equals that of the
  trial in the work tree from which the mend's figures were first read. The own checks: utilization 56.46% at
  the floorplan stage, SLVT 7.60% of the cells, hold buffers 1.15% of the cell area (2,358 cells), clock slew
  at every tree pin at most 86.0 ps (SS), 71.7 ps (TT) and 66.6 ps (FF) in both modes, all eight chains
  shifted, the four-state reset run, and the 744 LEF pins and outline equal to A0's. The standalone SDC views
  agree with the committed files within 0.5 ps beyond the reference pins' difference, the largest difference
  2.245 ps.

runs/signoff.csv took the grade's recorded figures from this run (commit b6c3990), and the clone was moved to
that commit, which differs from 7d08dfc only in documents, run records and the view-arcs script and its make
target. Then ``signoff run signoff/rsu_1200.toml --release`` in that clone, 38 minutes: ``SIGNOFF PASS rsu_1200:
30 passed; not applicable: frozen, antenna, levels, faults``. Lock, goals and record passed (record: 19 of 19
items, the figures within their bands of runs/signoff.csv).

Release 1.1, one make signoff
-----------------------------

A clean clone of commit 186edeb stood beside the locked limits, with build/ an empty cache folder, and ran
``make -j4 signoff`` unattended. Once A0's views were written, a second make in the same clone built the grade's
layout, GDS and views (``make grade-views``, then ``make grade-gds``, 21 minutes) beside A0's sign-off, so that
the recipe's grade step found them made and ran the grade's proof, sign-off and own checks. The recipe took 2
hours 42 minutes::

    SIGNOFF PASS rsu: 29 passed; not applicable: frozen, antenna, levels, faults, record
    checks: PASS
    SIGNOFF PASS rsu_b0: 30 passed; not applicable: antenna, levels, faults, record
    checks: PASS
    SIGNOFF PASS rsu_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
    checks: PASS

Lock passed in all three. The netlists and DEFs equal release 1.0's and those of the grade's release build::

    1a6c4c1ab4f7ec9fd596dd61e061d8cdf250e82a5d2ef7644802d0939cd8fd4e  build/synth/rsu.v
    856788b735b36b516bedbff75ebdbf4cc002fd52aaa96e78426a4567991f8203  build/layout/final.def
    2272a357d0f9d7b745b68915e27150d107f9a81aa6920ac85ebe9af64660f167  build/eco/final.def
    68d6c0bb68b7062ff4d1aeafc226d25478c94f7a700cba7d115d022ec808fc14  build/rsu_1200/layout/final.def

Each run's --record left runs/signoff.csv in the clone unchanged, so the recorded figures of all three equal the
committed ones. No release run followed in this clone: the release runs above judged the same layouts.

Release 1.2, one make signoff and the release runs
--------------------------------------------------

A clean clone of commit 61115b7 stood beside the locked limits, with build/ an empty cache folder, and ran
``make signoff`` unattended. Its lanes ran side by side: A0 then B0, and the compact derivative then the grade,
whose layout was built beside them once A0's routed database stood. At most two sign-off runs shared the
machine (about 19 GB each at their peak). The recipe took 3 hours 35 minutes (214 minutes in the lanes). Memory in use peaked at 37.5 GB before the
first release run started beside the lanes, and at 48.0 GB of memory and 6.9 GB of swap with three sign-off runs
at once after it::

    SIGNOFF PASS rsu: 29 passed; not applicable: frozen, antenna, levels, faults, record
    checks: PASS
    SIGNOFF PASS rsu_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
    checks: PASS
    SIGNOFF PASS rsu_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
    checks: PASS
    SIGNOFF PASS rsu_b0: 30 passed; not applicable: antenna, levels, faults, record
    checks: PASS
    lane a0-b0: 0
    lane compact: 0
    lane grade-build: 0
    lane grade: 0
    make signoff: 214 minutes in the lanes, status 0

The netlists and DEFs of A0, B0 and the grade equal release 1.1's, and the derivative's that of the work tree of
commit 3fa5a0d::

    1a6c4c1ab4f7ec9fd596dd61e061d8cdf250e82a5d2ef7644802d0939cd8fd4e  build/synth/rsu.v
    856788b735b36b516bedbff75ebdbf4cc002fd52aaa96e78426a4567991f8203  build/layout/final.def
    2272a357d0f9d7b745b68915e27150d107f9a81aa6920ac85ebe9af64660f167  build/eco/final.def
    68d6c0bb68b7062ff4d1aeafc226d25478c94f7a700cba7d115d022ec808fc14  build/rsu_1200/layout/final.def
    c225f933fb3b480730487a4c01c8f6c3087f419805391b322baf923f26277e13  build/rsu_compact/layout/final.def

The derivative's --record added its row to runs/signoff.csv, and the other three left their rows unchanged. The
row was committed (fca4cf5), and the clone moved to commit 9c965ce, which differs from 61115b7 only in that
record, documents, run records and the list of folders that make view-arcs reads. Then ``signoff run CONFIG
--release -j 4`` on each configuration in that clone: A0's once A0's and the derivative's lane sign-offs had
ended (while B0's ECO and the grade's sign-off ran), the derivative's once A0's release run ended, the grade's
once its lane ended and B0's once B0's sign-off ended, so that at most three sign-off runs stood at a time:

.. code-block:: text

    rsu          SIGNOFF PASS rsu: 30 passed; not applicable: frozen, antenna, levels, faults
                 (06:34 to 07:34, lock, goals and record passed, record 19 of 19 items)
    rsu_compact  SIGNOFF PASS rsu_compact: 30 passed; not applicable: frozen, antenna, levels, faults
                 (07:39 to 08:26, lock, goals and record passed, record 19 of 19 items)
    rsu_1200     SIGNOFF PASS rsu_1200: 30 passed; not applicable: frozen, antenna, levels, faults
                 (07:49 to 08:42, lock, goals and record passed, record 19 of 19 items)
    rsu_b0       SIGNOFF PASS rsu_b0: 31 passed; not applicable: antenna, levels, faults
                 (08:04 to 08:56, lock, frozen, goals and record passed, record 19 of 19 items)

With three sign-off runs at once each took 47 to 60 minutes.

Release 1.3, the base layers and the metal stepping
---------------------------------------------------

Release 1.3's base layers and metal stepping were signed off in the working build, one whole run each, with
``--record``. Their layouts follow commit 60d889f's flow, and a clean clone of that commit with build/ empty
rebuilt both byte for byte::

    16441e3cc3ec79e5dd4b3cd840d9148d5efbd92c6193ec10a85963547c8800bd  build/rsu_compact/layout/final.def
    4c59e4f6ad5a7c5e0afb3eeb21a2ea8e6a07874b968911f655fd3c446ad5909c  build/rsu_compact_m1/layout/final.def
    b48fa8fca273e6c58c98fa7e33294c9802a97c1c3b0e74ba71c982a7cd54f63e  build/rsu_compact_m1/synth/rsu.v

The GDS files differ between the two builds because each carries the time it was written.

.. code-block:: text

    rsu_compact     SIGNOFF PASS rsu_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
                    (16:31 to 17:08, beside the stepping's run)
    make compact-checks                    checks: PASS
    rsu_compact_m1  SIGNOFF PASS rsu_compact_m1: 30 passed; not applicable: antenna, levels, faults, record
                    (16:32 to 17:22, -j 3)
    make step-checks                       checks: PASS

The stepping's frozen check read the base's routed DEF::

    PASS  frozen       6 of 6 items passed
            base_layers 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
            clock_tree 0 changes, ports 0 changes
    cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=19

Main figures (base, then stepping)::

    setup_slack_ns=0.048891 hold_slack_ns=0.004414 cell_area_um2=14930 power_mw=130.33 ir_drop_pct=1.42
    setup_slack_ns=0.048892 hold_slack_ns=0.004447 cell_area_um2=14930 power_mw=130.33 ir_drop_pct=1.42

Before these, the base was laid out and signed off twice and the stepping's ECO was run three times
(runs/compact.rst, runs/stepping.rst). The first base passed sign-off but its own hold-reserve check read
6.98 ps at an SRAM data pin against 7 ps, and so did the second, whose mend had the same one cell at that pin.
The mend on routes now runs twice. The first stepping's assignment failed sign-off on 47 pins over the 110 ps
slew limit, and took its gates again beside their inputs.

A0, B0 and the 1.2 GHz grade were not signed off again. A clean clone of commit 00d5614 with build/ empty
rebuilt A0's netlist and DEF, B0's DEF and the grade's DEF equal to release 1.2's (1a6c4c1a..., 856788b7...,
2272a357..., 68d6c0bb...), and the grade again at commit 60d889f after the hold mend's script changed
(68d6c0bb...). Their erratum runs pass on the RTL and on the rebuilt final netlists at revision 0x01.

Both configurations were then run once more with the release bars in the same working build, against the
record rows committed from their first runs (commit ad93fe6)::

    rsu_compact_m1  SIGNOFF PASS rsu_compact_m1: 31 passed; not applicable: antenna, levels, faults
                    (17:41 to 18:34, -j 3; lock, frozen, goals and record passed, record 19 of 19 items)
    rsu_compact     SIGNOFF PASS rsu_compact: 30 passed; not applicable: frozen, antenna, levels, faults
                    (18:06 to 18:51, -j 3; lock, goals and record passed)

These are not the release build: they ran in the working build, not from a clean checkout.

The release build, one ``make signoff SIGNOFF_FLAGS=--release`` of all five configurations from a clean
checkout with build/ empty, was not run in this release, so its run time and peak memory are not measured.
With today's figures we expect about two and a half to three hours: the layouts take minutes (A0 to GDS in
about 17 minutes, the base in about 5), and the five sign-off runs, 37 to 50 minutes each, go two at a time.

Release 1.4, every configuration laid out again
-----------------------------------------------

Release 1.4 mends the store release in the shared RTL (runs/store_release.rst), so every configuration was
laid out and signed off again in the working build, each once with ``--record``, two at a time through the
slots of ``make signoff``. The earlier layouts are rebuilt by commit 98ecdca.

.. code-block:: text

    rsu        SIGNOFF PASS rsu: 29 passed; not applicable: frozen, antenna, levels, faults, record
               (layout of commit 29a701c)
    make checks                            checks: PASS
    rsu_b0     SIGNOFF PASS rsu_b0: 30 passed; not applicable: antenna, levels, faults, record
               (ECO on that A0; frozen clock_tree, ports, pins, pin_order, outline, logic: 0 changes;
               cells added 821, resized 687, moved 12, removed 0, nets rerouted 2,578)
    make checks-b0                         checks: PASS
    rsu_1200   SIGNOFF FAIL rsu_1200 (not signed off): 28 passed; failed: slack
               hold/func/FF -0.002068 ns, col_data[114] to u_packer.u_ingress.skid_data[114]$_DFFE_PP_/D;
               6 of 32589 endpoints miss (first layout, commit 29a701c)
    rsu_1200   SIGNOFF PASS rsu_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
               (with the port hold trim, commit 5b1ccfd)
    rsu_compact SIGNOFF FAIL rsu_compact (not signed off): 28 passed; failed: slack
               hold/func/FF -0.000437 ns, col_data[188] to u_packer.u_ingress.out_data[188]$_DFFE_PP_/D;
               3 of 32603 endpoints miss (first layout, commit 29a701c)
    rsu_compact SIGNOFF PASS rsu_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
               (with the 8 ps port margin of the mend and the port hold trim, commit 9bf251c)
    rsu_compact_m1 SIGNOFF FAIL rsu_compact_m1 (not signed off): 28 passed; failed: slack, electrical
               (on the first base; slew 171 ps at the spare AO22's A2, 12 pins)
    rsu_compact_m1 SIGNOFF FAIL rsu_compact_m1 (not signed off): 29 passed; failed: electrical
               slew/func/SS 8 pins over; worst spare_sequencer_7/A 0.1201 ns (at most 0.11)
               frozen: base_layers, pins, pin_order, outline, clock_tree, ports 0 changes;
               cells added, removed, resized, moved 0; nets rerouted 21 (on the second base)
    rsu_compact_m1 SIGNOFF FAIL rsu_compact_m1 (not signed off): 29 passed; failed: electrical
               pending/slew/*/SS: nothing fails under the pending row, remove the row (connection
               script of commit 93ebfdb; every slew within 110 ps; the row was then removed)
    make step-checks                       checks: PASS
    rsu_compact_m1 SIGNOFF PASS rsu_compact_m1: 30 passed; not applicable: antenna, levels, faults, record
               (connection script of commit 93ebfdb on the second base; worst slew _100703_/A 0.1065 ns;
               frozen 0 changes; nets rerouted 21)

Main figures::

    rsu       setup_slack_ns=0.057821 hold_slack_ns=0.000659 cell_area_um2=14237 power_mw=128.33
    rsu_b0    setup_slack_ns=0.057847 hold_slack_ns=0.005812 cell_area_um2=14299 power_mw=128.36
    rsu_1200  setup_slack_ns=0.008702 hold_slack_ns=0.000715 cell_area_um2=15238 power_mw=155.01
    rsu_compact     setup_slack_ns=0.09891 hold_slack_ns=0.004630 cell_area_um2=14690 power_mw=128.51
    rsu_compact_m1  setup_slack_ns=0.09891 hold_slack_ns=0.004630 cell_area_um2=14690 power_mw=128.51

Hashes of this build: A0's netlist e1f1fffc..., A0's routed DEF d33abf1d..., B0's routed DEF c75a4dce...,
the grade's routed DEF 602b8ee3... (its rebuild at commit 1bcea56 gave the same), the base's routed DEF
c9f23996..., the stepping's routed DEF 492adeb9... (7258fb53... with the connection script of commit 93ebfdb)
and its reference netlist efa08076....

A clean clone of commit d635f44 with build/ empty rebuilt the layouts without sign-off (make -j 3 synth
equivalence gds lane-compact-build lane-grade-build, then make step-eco once the base was routed; 24 minutes
for the first, under a minute for the second). A0's netlist e1f1fffc..., A0's routed DEF d33abf1d..., the
grade's 602b8ee3..., the base's c9f23996..., the stepping's 7258fb53... and its reference netlist efa08076...
came out byte for byte as in the working build. B0's ECO was not rebuilt there, since it reads A0's sign-off
report, and no sign-off ran in that clone, so the release build's time and peak memory stay unmeasured.

The mutant draw on the mended RTL catches 30 of 30 mutants and 17 of 20 in control logic in every
configuration; its survivors 94, 99 and 106 are the three of earlier releases under new numbers (RSU testbench
notes, known limits).
