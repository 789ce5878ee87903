Runs
====

One line a run that decided something. Slack is at SS (setup) and at FF (hold) in func, in ps. Area is
standard-cell area in um2 without the macros (17,460 um2).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - `first synthesis <synthesis_first.rst>`_ (N = 64)
     - c77eec1
     - synthesis
     - -151 (no repair)
     - -29,591
     - n/a
     - n/a
     - n/a
     - 11,393
   * - `size trials <synthesis_first.rst>`_ (N = 32, 64, 128)
     - 7ebec6b
     - synthesis
     - +100 (N = 32, no wires)
     - 0
     - -17
     - n/a
     - n/a
     - 11,097 (N = 32)
   * - `first placement <placement_first.rst>`_ (N = 32)
     - 560cf89
     - detailed placement, ideal clocks
     - +6.5
     - 0
     - -6.4
     - not routed
     - not routed
     - 13,699
   * - `first route <route_first.rst>`_
     - d58ba4d
     - routed, filled, GDS
     - +77.7 (sign-off)
     - 0
     - +6.0 (sign-off, FF)
     - 26 edges at global route
     - 0
     - 14,541
   * - `whole sign-off <signoff.rst>`_, SIGNOFF PASS
     - d58ba4d layout
     - sign-off, both modes, SS/TT/FF
     - +77.7
     - 0
     - +6.0 (FF)
     - n/a
     - 0 (router), DRC and LVS passed
     - 14,616
   * - `floorplan trials <a0_closure.rst>`_ (16 trials)
     - d380ca5 and its drafts
     - global route
     - +18.7 to +87.3 (router's estimate, SS)
     - 0
     - +5.1 to +9.3 (estimate, FF)
     - 1 to 102 edges
     - not routed
     - about 14,100
   * - `trial buffers removed <a0_closure.rst>`_ (rejected)
     - d380ca5 draft
     - detailed placement, ideal clocks
     - -42.1
     - -294
     - -6.2
     - not routed
     - not routed
     - 13,338
   * - `A0 closure <a0_closure.rst>`_, sign-off FAIL on record only
     - d380ca5 layout
     - sign-off, both modes, SS/TT/FF
     - +37.1
     - 0
     - +9.7 (func FF), +0.5 (shift FF)
     - 1 edge at global route
     - 0 (router), DRC and LVS passed
     - 14,121
   * - `B0 ECO, development <eco_b0.rst>`_ (on the first A0)
     - 2977a97 drafts
     - ECO, sign-off of timing, frozen and routing
     - +77.7
     - 0
     - +5.9 (FF, 10 ps uncertainty)
     - n/a
     - 0 (router)
     - 14,616 + 500 of hold buffers
   * - `A0 from a clean checkout <signoff.rst>`_, SIGNOFF PASS
     - 24ea098
     - sign-off, both modes, SS/TT/FF
     - +37.1
     - 0
     - +9.7 (func FF), +0.5 (shift FF)
     - 1 edge at global route
     - 0 (router), DRC and LVS passed
     - 14,121
   * - `B0 from a clean checkout <eco_b0.rst>`_, SIGNOFF PASS
     - 24ea098
     - ECO (3 rounds), sign-off, both modes, SS/TT/FF
     - +37.1
     - 0
     - +4.7 (FF, 10 ps uncertainty)
     - n/a (incremental reroute of 1,796 nets)
     - 0 (router), DRC and LVS passed
     - 14,182
   * - `release runs <signoff.rst>`_, rsu and rsu_b0, SIGNOFF PASS
     - 24ea098
     - sign-off --release, both configurations
     - +37.1 (both)
     - 0
     - +9.7 / +0.5 (A0 func / shift FF), +4.7 (B0 FF)
     - as above
     - 0 (router), DRC and LVS passed
     - 14,121 (A0), 14,182 (B0)
   * - `grade, release RTL at 833 ps <speed_1200.rst>`_ (trial 0, default effort)
     - 80802d8 and drafts
     - routed, router's estimate
     - -75.2 placed, +1.7 routed
     - -163.8 placed, 0 routed
     - +6.9 (estimate, FF)
     - 0 (final table)
     - 0 (router)
     - 15,253
   * - `grade, high effort <speed_1200.rst>`_ (trial 1)
     - 80802d8 and drafts
     - routed; sign-off of slack, electrical, clocks
     - -42.6 placed, +7.6 (sign-off)
     - -458.3 placed, 0
     - +5.3 (sign-off, FF)
     - 0 (final table)
     - 0 (router); port buffer missing on col_data[39]
     - 15,315
   * - `grade, global-route trials <speed_1200.rst>`_ (10 trials)
     - c7788b2 drafts
     - global route
     - -3.5 to +16.8 (router's estimate, SS)
     - 0 to -5.0
     - -1.9 to +0.8 (estimate, FF)
     - 0 to 4 tracks
     - not routed
     - about 14,950
   * - `grade, first whole sign-off <speed_1200.rst>`_, FAIL on rebuilt and record only
     - 5622704 layout
     - sign-off, both modes, SS/TT/FF
     - +11.3
     - 0
     - +0.1 (FF, 10 ps uncertainty)
     - 0 (final table)
     - 0 (router), DRC and LVS passed
     - 14,918

   * - `grade, release 1.1 first layout <speed_1200.rst>`_ (A0's pins, mend at 3 ps), SIGNOFF PASS
     - b03de20
     - sign-off, both modes, SS/TT/FF
     - +10.2
     - 0
     - +0.7 (FF, 10 ps uncertainty)
     - 0 (final table)
     - 0 (router), DRC and LVS passed
     - 14,872
   * - `grade, hold-mend trials <speed_1200.rst>`_ (4 trials on the routed database)
     - 2861c8c work tree
     - mend and final stage, sign-off slack check
     - +9.7 to +10.4
     - 0
     - +0.7 to +7.1
     - routed
     - 0 (router)
     - 14,872 to 14,938
   * - `grade, release 1.1 with hold room <signoff.rst>`_, SIGNOFF PASS
     - 7d08dfc
     - sign-off, both modes, SS/TT/FF
     - +10.4
     - 0
     - +7.1 (func; +6.9 in shift)
     - 0 (final table)
     - 0 (router), DRC and LVS passed
     - 14,922
   * - `compact, floorplan candidates P0, A1 to A6, B1 to B6 <compact.rst>`_
     - 965d7ca work trees
     - global route (overflow stops the flow)
     - -155.7 to +36.8 (after the tree)
     - 0 to -24
     - n/a
     - 1 to 16 tracks
     - not routed
     - 14,400 to 15,040
   * - `compact, candidate B7 <compact.rst>`_, FAIL on record only (no row yet)
     - 965d7ca
     - sign-off, both modes, SS/TT/FF
     - +74.6
     - 0
     - +2.7 (FF, scan hop into the corner turn)
     - 0 (final table)
     - 0 (router), DRC and LVS passed
     - 14,409
   * - `compact, pins over the whole edge <compact.rst>`_ (dropped)
     - 3fa5a0d work tree
     - global route
     - +27.1 (after the tree)
     - 0
     - n/a
     - 3 tracks
     - not routed
     - 14,429
   * - `compact, release 1.2 <signoff.rst>`_, SIGNOFF PASS
     - 61115b7
     - sign-off, both modes, SS/TT/FF
     - +51.8
     - 0
     - +6.0 (FF, port-launched; +7.3 inside the block)
     - 0 (final table)
     - 0 (router), DRC and LVS passed
     - 14,562
   * - `A0, B0 and the grade, release 1.2 rebuild <signoff.rst>`_, SIGNOFF PASS for each
     - 61115b7
     - sign-off, both modes, SS/TT/FF
     - +37.1, +37.1, +10.4
     - 0
     - +9.7, +4.7, +7.1
     - 0 (final table)
     - 0 (router), DRC and LVS passed
     - 14,121, 14,182, 14,922
   * - `compact 1.3, trial 1 <compact.rst>`_ (spares at the unit medians)
     - 3d820b8 drafts
     - global route, repaired (overflow stops the flow)
     - -60.6 (placed, flow)
     - -980.2 (placed)
     - —
     - 4 tracks
     - not routed
     - 13,387 (placed)
   * - `compact 1.3, trial 2 <compact.rst>`_ (spares in the emptiest bin)
     - 3d820b8 drafts
     - global route, repaired (overflow stops the flow)
     - -63.9 (placed, flow)
     - -940.2 (placed)
     - —
     - 4 tracks
     - not routed
     - 13,387 (placed)
   * - `compact 1.3, trial 2 with router capacity <compact.rst>`_ (rejected)
     - 3d820b8 drafts
     - global route, repaired
     - —
     - —
     - —
     - 2 tracks
     - not routed
     - —
   * - `compact 1.3, trial 2 with routability-driven placement <compact.rst>`_ (no change)
     - 3d820b8 drafts
     - global route, repaired
     - —
     - —
     - —
     - 4 tracks
     - not routed
     - —
   * - `compact 1.3, trial 2 detailed route <compact.rst>`_
     - 3d820b8 work tree
     - detailed route, before the mend on routes
     - +31.4 (routed, flow)
     - 0
     - -2.4 (flow, FF, before the mend)
     - 4 tracks at global route
     - 0 (router)
     - 14,824
   * - `compact 1.3, base 1 <compact.rst>`_ (mend one round at 10 ps), SIGNOFF PASS, own hold reserve FAIL
     - 3d820b8
     - sign-off, both modes, SS/TT/FF; own checks
     - +48.9
     - 0
     - +6.8 (FF, port-launched; 6.98 inside the block, under 7)
     - 4 tracks at global route
     - 0 (router), DRC and LVS passed
     - 14,884
   * - `compact 1.3, base 2 <compact.rst>`_ (mend one round at 12 ps), SIGNOFF PASS, own hold reserve FAIL
     - 8eb54bf
     - sign-off, both modes, SS/TT/FF; own checks
     - not kept
     - 0
     - 6.98 inside the block, under 7 (own check); the rest not kept
     - not kept
     - 0 (router), DRC and LVS passed
     - not kept (hold buffers 208.7)
   * - `compact 1.3, base 3 <compact.rst>`_ (mend two rounds at 12 ps), SIGNOFF PASS, own checks PASS
     - 60d889f
     - sign-off, both modes, SS/TT/FF; own checks
     - +48.9
     - 0
     - +6.8 (FF, port-launched; +9.5 inside the block)
     - 4 tracks at global route
     - 0 (router), DRC and LVS passed
     - 14,930
   * - `stepping, run 1 <stepping.rst>`_ (first assignment, base 1), FAIL on electrical
     - 00d5614
     - sign-off, stopped after gatesim
     - passed, not kept
     - 0
     - passed, not kept
     - ECO route of 18 nets
     - 0 (router and rule check); 47 pins over 110 ps of slew at SS
     - 14,884 (base 1)
   * - `stepping, run 2 <stepping.rst>`_ (second assignment, base 1)
     - 0b0784e
     - sign-off slack and electrical checks only
     - +48.9
     - 0
     - +6.9 (func; +4.4 in shift)
     - ECO route of 19 nets
     - 0 (router and rule check)
     - 14,884 (base 1)
   * - `stepping, run 3 <stepping.rst>`_ (second assignment, base 2), stopped
     - 8eb54bf base
     - sign-off, stopped when the base's own hold reserve read 6.98 ps
     - not kept
     - not kept
     - not kept
     - ECO route of 19 nets
     - not kept
     - not kept
   * - `stepping, run 4 <stepping.rst>`_ (second assignment, base 3), SIGNOFF PASS, own checks PASS
     - 60d889f
     - sign-off, both modes, SS/TT/FF; own checks
     - +48.9
     - 0
     - +6.9 (FF, port-launched; +9.5 inside the block)
     - ECO route of 19 nets
     - 0 (router and rule check), DRC and LVS passed
     - 14,930 (base 3)
   * - `store release, A0 <store_release.rst>`_ (RTL of a0ceb02), stopped
     - 1709f58
     - global route after repair
     - not timed
     - not timed
     - not timed
     - 1 track (M3, inner weight column's pin edge)
     - not routed
     - not kept
   * - `store release, A0 <store_release.rst>`_ (RTL of a41cc3e, M3 cut 0.30), stopped
     - 5b17590
     - global route after repair
     - not timed
     - not timed
     - not timed
     - 1 track (M3, the same pin edge)
     - not routed
     - not kept
   * - `store release, A0 and grade <store_release.rst>`_ (outline sized from the netlist), grade stopped
     - 2eefc19
     - A0 routed; grade global route (clk outside its die)
     - not kept
     - not kept
     - not kept
     - A0 1 track, allowed
     - not kept
     - not kept
   * - `store release, A0 <store_release.rst>`_, SIGNOFF PASS, own checks PASS
     - 29a701c
     - sign-off, both modes, SS/TT/FF; own checks
     - +57.8
     - 0
     - +5.2 (func FF; +0.7 shift FF, port-launched)
     - 1 track at global route, allowed; cleared by the router
     - 0 (router), DRC and LVS passed
     - 14,237
   * - `store release, grade <store_release.rst>`_, SIGNOFF FAIL on hold
     - 29a701c
     - sign-off, both modes, SS/TT/FF; own checks (utilization FAIL, 56.51%)
     - +8.7
     - 0
     - -2.1 (FF, col_data to the ingress skid, 6 ends)
     - 0 at global route
     - 0 (router), DRC and LVS passed
     - 15,238
   * - `store release, compact base <store_release.rst>`_, SIGNOFF FAIL on hold
     - 29a701c
     - sign-off, both modes, SS/TT/FF
     - +98.9
     - 0
     - -0.44 (FF, col_data to out_data[188], 3 ends)
     - within the allowance
     - 0 (router), DRC and LVS passed
     - 14,686
   * - `store release, stepping <store_release.rst>`_ on that base, SIGNOFF FAIL on hold and slew
     - 29a701c
     - sign-off, both modes, SS/TT/FF; frozen 0 changes
     - passed, not kept
     - 0
     - -0.44 (the base's)
     - ECO route of 19 nets
     - 0 (router and rule check); 12 pins over 110 ps of slew (171 ps at the spare AO22's A2)
     - the base's
   * - `store release, grade with the port hold trim <store_release.rst>`_, SIGNOFF PASS, own checks PASS
     - 5b1ccfd
     - sign-off, both modes, SS/TT/FF; own checks
     - +8.7
     - 0
     - +0.7 (FF, col_data[238], port-launched)
     - 0 at global route
     - 0 (router), DRC and LVS passed
     - 15,238
   * - `store release, B0 <store_release.rst>`_ on the A0 above, SIGNOFF PASS, own checks PASS
     - 29a701c
     - sign-off, both modes, SS/TT/FF; frozen 0 changes; own checks
     - +57.8
     - 0
     - +5.8 (FF)
     - ECO reroute of 2,578 nets
     - 0 (router), DRC and LVS passed
     - 14,299
   * - `store release, compact base with the 8 ps port margin <store_release.rst>`_, SIGNOFF PASS
     - 9bf251c
     - sign-off, both modes, SS/TT/FF; own checks
     - +98.9
     - 0
     - +4.6 (FF, col_data[31], port-launched)
     - 3 tracks at global route, allowed; cleared by the router
     - 0 (router), DRC and LVS passed
     - 14,690
   * - `store release, stepping on that base <store_release.rst>`_, SIGNOFF FAIL on slew
     - 9bf251c
     - sign-off, both modes, SS/TT/FF; frozen 0 changes; own checks
     - +98.9
     - 0
     - +4.6 (the base's)
     - ECO route of 21 nets
     - 0 (router and rule check), DRC and LVS passed; 8 pins over 110 ps of slew (120.1 ps)
     - the base's
   * - `store release, stepping with port_at_last through a spare NOR2 <store_release.rst>`_, SIGNOFF PASS
     - 93ebfdb
     - sign-off, both modes, SS/TT/FF; frozen 0 changes; own checks
     - +98.9
     - 0
     - +4.6 (the base's)
     - ECO route of 21 nets
     - 0 (router and rule check), DRC and LVS passed; worst slew 106.5 ps (the base's)
     - the base's
