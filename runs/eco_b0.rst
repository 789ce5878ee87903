B0 hold and transition ECO
==========================

B0 keeps A0's database and tightens two rules: hold uncertainty 10 ps instead of 5 ps, and data
transition 110 ps instead of 150 ps (``constraints/b0/func.sdc`` and ``shift.sdc``, which read
A0's files and set the two values). Setup at SS, the clock limit of 100 ps and every exception are
A0's. The clock tree, macros, pins and outline stay as they are, and at most 3% of the standard
cells may move.

The rounds and the sign-off below come from ``make signoff`` on a clean checkout of commit 24ea098, which
rebuilt the closed A0 (runs/a0_closure.rst), signed it off and then ran ``make signoff-b0``: the ECO on a copy
of the routed A0 database, B0's views, the command on ``signoff/rsu_b0.toml`` and the own checks on B0. The
development runs on the first A0 layout, which shaped the script, follow at the end.

How it ran
----------

``make eco`` (part of ``make signoff-b0``) copies build/layout/final.odb into build/eco and runs the rounds.

Each round of ``eco/b0.tcl`` reads the database of the round before with its parasitics, times
func and shift at SS and FF, repairs slew to 110 ps with 5% in hand, keeps setup and repairs hold
with 2 ps in hand in both modes, then locks every unchanged cell, legalizes the new and resized
ones, removes the wires of every net whose pins changed or moved, and routes them again
incrementally before the fill goes back in.

- Round 1 reads the A0 sign-off's SPEF files.
- Every later round reads a SPEF that OpenROAD extracts from the round's DEF with the kit's rules
  file and via resistances (``eco/extract.tcl``), as sign-off does. On the A0 DEF this SPEF is the
  sign-off's byte for byte apart from its date line, and so is the extraction of the B0 DEF
  against the B0 sign-off's. We chose it over a sign-off run between rounds, since it takes under
  a minute and the timing checks of sign-off took 18 minutes here.
- A last session times the result on its own extraction and fails while a rule is still broken.

Rounds on the closed A0
-----------------------

Round 1 read the A0 sign-off's SS and FF parasitics (build/signoff/rsu/parasitics), and the rule first held
that sign-off's report to the same A0 DEF. Figures are the script's own::

    round 1, start
      data nets over 110 ps at slow: 2 net13680 net15558
      data nets over 110 ps at fast: 0
      hold shift slow: WNS 3.8 ps, TNS 0.0 ps, 0 violations
      hold shift fast: WNS -5.6 ps, TNS -5.6 ps, 1 violations
      setup func slow: WNS 37.0 ps, TNS 0.0 ps
    ...
      cells added 786 (hold buffers 779), resized 107, moved 1, removed 0, nets rerouted 1765

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 under B0 rules
     - after round 1
     - after rounds 2 and 3
   * - data nets over 110 ps, SS / FF
     - 2 / 0
     - 0 / 0
     - 0 / 0
   * - hold WNS func SS / FF (ps)
     - +16.5 / +4.7
     - +22.8 / +4.7
     - +22.8 / +4.7
   * - hold WNS shift SS / FF (ps)
     - +3.8 / -5.6 (1 end)
     - +22.8 / +4.7
     - +22.8 / +4.7
   * - setup WNS func SS / shift SS (ps)
     - +37.0 / +784.5
     - +37.0 / +784.5
     - +37.0 / +784.5
   * - cells added (hold buffers), resized, moved
     -
     - 786 (779), 107, 1
     - nothing open, no change
   * - nets rerouted, router violations
     -
     - 1,765, 0
     -

- The two slew nets were data nets at SS just over 110 ps (the worst A0 data pin read 111.4 ps at SS, and
  none was over 110 ps at TT or FF). Slew repair resized their drivers and added buffers.
- The failing hold end was the one that A0 met by 0.5 ps in shift at FF: scan_in[1] into the first flop of
  chain 1 (u_packer.u_corner_turn.grid[1180]/SI). B0's 5 ps more uncertainty put it at -5.6 ps.
- The hold repair raised that end and, by its own default, padded the ends that met hold narrowly, which took
  779 buffers. The ends within 10 ps of zero in A0 (2 in func and 4 in shift at FF, runs/a0_closure.rst) are
  among them.
- Rounds 2 and 3 found nothing open and wrote their input unchanged. The last session (eco_check.rpt) found
  every B0 rule met on its own extraction.


Sign-off of B0
--------------

``signoff run signoff/rsu_b0.toml -j 4 --record`` (in ``make signoff-b0``, 39 minutes)::

    PASS  frozen       6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        5 of 5 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rsu_b0: 29 passed; not applicable: lock, antenna, levels, faults, record

The run read B0's SDC files, and its effective constraints hold 10 ps of hold uncertainty and a 110 ps data
transition (timing/MODE/CORNER/sta.tsv). Lock was not applicable in that clone, and the release runs in
runs/signoff.rst judged it.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (5 ps, 150 ps)
     - B0 (10 ps, 110 ps)
     - B0 target
   * - setup WNS func SS
     - +37.1 ps
     - +37.1 ps
     - >= 0
   * - hold WNS SS / TT / FF, func and shift
     - +21.4 / +14.1 / +9.7 (func), +9.7 / +6.8 / +0.5 (shift)
     - +22.9 / +9.1 / +4.7 ps, both modes
     - >= 0
   * - worst data slew SS / TT / FF
     - 111.4 / 95.6 / 92.2 ps
     - 104.4 / 95.0 / 91.6 ps
     - <= 110 ps
   * - clock slew at every tree pin, SS / TT / FF (own)
     - 66.2 / 55.6 / 53.3 ps
     - 66.2 / 55.6 / 53.3 ps
     - <= 100 ps
   * - clock-pin slew at TT, clock skew, port skew
     - 46.6, 24.9, 9.6 ps
     - 46.6, 24.9, 9.6 ps
     -
   * - frozen: clock tree, ports, pins, pin order, outline, logic
     -
     - unchanged
     - unchanged
   * - cells added, removed, resized, moved; nets rerouted
     -
     - 786, 0, 107, 1; 1,796
     -
   * - cells moved (goal, and own check)
     -
     - 1 of 95,146
     - at most 2,854 (3%)
   * - standard cells, cell area
     - 95,146, 14,121 um2
     - 95,932, 14,182 um2
     -
   * - hold buffers (own)
     - 4,383, 354 um2, 2.51%
     - 5,162, 414 um2, 2.92%
     - under 8%
   * - SLVT share (own)
     - 1.64%
     - 1.63%
     - at most 28%
   * - static IR drop, power
     - 1.48%, 128.6 mW
     - 1.48%, 128.7 mW
     - <= 3%
   * - router violations, DRC
     - 0, passed
     - 0, passed
     - 0

- The goal on cells_moved is in signoff/rsu_b0.toml: 3% of A0's 95,146 standard cells (sign-off's
  placed_cells, which leaves out fill, decap and taps) is 2,854. checks/cells_moved.py counts the same cells
  between the two DEFs, and also holds the twelve macros to their places.
- Where the configuration cannot hold a B0 rule: the locked limits, which B0 includes unchanged, state 5 ps of
  hold uncertainty and a 150 ps data transition, and an included file cannot be tightened in the including
  one. B0's 10 ps and 110 ps stand in constraints/b0/func.sdc and shift.sdc, which sign-off reads for its
  modes, and the ECO's last session (eco_check.rpt) holds them too.
- The own checks on B0 (make checks-b0) passed: Vt and hold-buffer shares, clock slew at every tree pin in
  both modes at SS, TT and FF, all eight chains shifted on the B0 netlist (15,161 scan flops), the four-state
  reset run on the B0 netlist, and cells moved.

Development rounds on the first A0
----------------------------------

These ran on a frozen copy of the first routed A0 (build/eco-dev/a0, the layout of runs/route_first.rst with
its sign-off's SPEF files), before the floorplan was redone. They shaped the script, and their figures no
longer describe B0.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 under B0 rules
     - after round 1
     - after round 2
   * - data nets over 110 ps, SS / FF
     - 6 / 1
     - 1 / 0
     - 0 / 0
   * - hold WNS func SS / FF (ps)
     - +10.1 / +0.9
     - +19.2 / +5.7
     - +19.2 / +5.9
   * - hold WNS shift SS / FF (ps)
     - +10.1 / +0.9
     - +19.2 / +5.7
     - +19.2 / +5.9
   * - hold violations, each mode and corner
     - 0
     - 0
     - 0
   * - setup WNS func SS / shift SS (ps)
     - +70.8 / +780.5
     - +70.8 / +780.5
     - +70.8 / +780.5
   * - cells added (hold buffers)
     -
     - 603 (596)
     - 86 (86)
   * - cells resized
     -
     - 115
     - 30
   * - cells moved
     -
     - 3
     - 0
   * - nets rerouted
     -
     - 1,420
     - 232
   * - time of the round, then of its extraction
     -
     - 30 s, 48 s
     - 33 s, 48 s

The figures are the script's own, timed on sign-off's parasitics (round 1) or on the extraction
of the round before, with slew counted with scan_en free. Round 3 found nothing open and wrote
round 2's layout unchanged (19 s). The repairs put each new or resized cell on free sites, so
legalizing with the other cells locked moved nothing. ``make eco`` took
4 minutes 12 seconds in all, GDS included. The router ended every round with 0 violations.

Round 1. Under the B0 rules A0 had 31 pins over 110 ps at SS on six nets, and one net at FF::

    u_packer.g_memory[1].u_sram.rdata[22]$_DFFE_PP_/SE  110.0  147.1  -37.1 (VIOLATED)
    u_packer.turn_tile[0]$_DFF_P_/SE                     110.0  147.0  -37.0 (VIOLATED)
    u_sumcheck.multiplier.b5_q[7][13]$_DFF_P_/SE         110.0  142.2  -32.2 (VIOLATED)
    load_slew38470/A                                     110.0  133.8  -23.8 (VIOLATED)
    _111419_/B2                                          110.0  113.3   -3.3 (VIOLATED)

- Four of the nets belong to the scan-enable tree (long trunks between its buffers, and the
  leaves to the SE pins of the packer's read registers and the sumcheck's operand registers), up
  to 147.1 ps. A0 built that tree to 150 ps. Both modes hold scan_en constant, but sign-off reads
  slew on its nets all the same, so the script counts and repairs slew with scan_en free. The
  other two are data nets, at 113.3 ps (to _111419_/B2) and 111.8 ps (to rebuffer8047).
- Fix: slew repair resized 9 drivers and added 7 buffers.
- Hold met the 10 ps uncertainty everywhere, by 0.9 ps at FF at the register port's input
  registers (reg_wdata[1] to u_reg_port.write_data[1]). The repair raised the three ends under
  its 2 ps margin and, by its own default, also padded ends that met hold narrowly. That took 596
  buffers and 109 resized cells, and FF hold rose to +5.7 ps.

Round 2. One net was over 110 ps at SS: net40248, which round 1 had added on the scan-enable trunk
(load_slew41305 to load_slew38470). The repair had timed it without a wire, since a new net has no
parasitics until it is routed. A resize in round 2 brought it under the limit. The hold repair again
padded ends that met it narrowly (86 buffers).

Development sign-off
--------------------

``signoff run signoff/rsu_b0.toml --only timing,frozen,routing --out build/eco-dev/signoff_b0 -j 4
-D eco_dir=build/eco-dev/b0 -D a0_dir=build/eco-dev/a0`` (18 minutes)::

    PASS  frozen       4 of 4 items passed, 228 s
    PASS  parasitics   3 of 3 items passed, 462 s
    PASS  electrical   13 of 13 items passed, 462 s
    PASS  slack        36 of 36 items passed, 464 s
    PASS  corners      11 of 11 items passed, 464 s
    PASS  routing      6 of 6 items passed, 696 s
    PASS  exceptions   3 of 3 items passed, 1082 s
    PASS  clocks       16 of 16 items passed, 1083 s
    PASS  constrained  19 of 19 items passed, 1083 s
    PASS  sdc          23 of 23 items passed, 1083 s
    SIGNOFF PARTIAL rsu_b0 (not signed off): 10 passed; not run: lock, design, bench, ...

That run kept the clock tree, pins, outline and logic. With ports and pin order added to the kept
kinds, a run of ``--only frozen`` passed 6 of 6 items, each with 0 changes (3 minutes).

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (sign-off, 5 ps, 150 ps)
     - B0 (sign-off, 10 ps, 110 ps)
   * - setup WNS func SS
     - +77.7 ps
     - +77.7 ps
   * - hold WNS SS / TT / FF, both modes
     - +15.0 / +10.4 / +6.0 ps
     - +19.2 / +11.3 / +5.9 ps
   * - worst data slew SS / TT / FF
     - 147.0 / 126.3 / 120.3 ps
     - 103.9 / 79.2 / 72.3 ps
   * - clock-pin slew at TT, clock skew, port skew
     - 40.7, 30.4, 17.6 ps
     - 40.7, 30.4, 17.6 ps
   * - router violations
     - 0
     - 0
   * - frozen: clock tree, ports, pins, pin order, outline, logic
     -
     - 0 changes each
   * - cells added, removed, resized, moved
     -
     - 689, 0, 144, 3
   * - nets rerouted
     -
     - 1,663

The hold slack printed by the script equalled sign-off's at FF (+5.9 ps) and SS (+19.2 ps). Its
setup slack at SS reads 7 ps lower than sign-off's (70.8 against 77.7 ps).

The project's own checks on B0 (``make checks-b0`` with the same folders):

- SLVT 4,422 of 100,565 cells (4.40%, limit 28%). Hold buffers 6,125 cells, 499.7 um2, 3.41% of
  the standard-cell area (limit under 8%; A0 had 3.05%).
- Clock slew at every tree pin, both modes: 83.3 ps at SS, 69.3 ps at TT, 66.9 ps at FF (limit
  100 ps), the same as A0's, since the tree did not change.
- Scan shift through all eight chains on the B0 netlist, 15,161 of 15,161 scan flops: passed.
  The four-state reset run on the B0 netlist: no unknown control output in 400 cycles.
- Cells moved: 3 of A0's 99,876 standard cells (input28781, input28782, rebuffer32452, all three
  resized), none removed, limit 2,996, and none of the 12 macros. The check counts LEF class CORE
  cells and ties, and leaves out fill and decap (CORE SPACER), taps (CORE WELLTAP) and macros,
  which it holds to their places. On a copy of the B0 DEF with every twentieth cell shifted by one
  site it reported 4,997 moved (5.00%) and failed, and on a copy with one data memory shifted by
  0.54 um it failed on that macro.

Not run
-------

- The development runs were judged by a partial sign-off (timing, frozen and routing) only.

Open
----

- The hold repair pads ends that meet hold narrowly as well as those that fail, so B0 gained 779 hold buffers
  where one end failed. They cost 0.4% of the cell area and keep FF hold at +4.7 ps.
- New nets are repaired without a wire, so a round can leave a net that its own buffers made (seen in the
  development runs). The next round mends it, which is why ``make eco`` runs three rounds.
- An ECO's detailed route can stop on a pin without an access point on a net that it did not touch. That did
  not occur here, and the script does not handle it.
