RSU design review
=================

The plan was reviewed against the requirements before design work began, by reviewers who had no part in it.
They worked concrete cases through it and reported only faults that they could show. The plan was then fixed,
and the RSU specification is the fixed plan. Each finding below names the test or run that covers it.

They found these parts sound: the arithmetic end to end in a Python model, the array's multiplier-to-byte map
at N = 32, 64 and 128, the corner-turn rate, the expander's bank schedule, the in-place batching and fold
writes, the round overhead, the port budgets, the pin counts per edge, and the macro sizes and orientations.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A register reset alone changed core state. With the clear toggle at 1 after an earlier clear and a new
       framing error pending, rst_reg_n reset the toggle to 0 and the core took the edge as a clear. A register
       reset also set enable back to 1 and restarted a core that software had stopped.
     - serious
     - Core control lives in clk and is written by a four-phase request and acknowledge, on which a dropped
       request does nothing. Both writes are idempotent.
     - test=reg_reset
   * - R2
     - A core reset could make CHUNKS read a count never reached. From 2 (Gray 011) to 0, two bits fall
       together, and a reg_clk edge inside the skew window captures 010, which reads as 3.
     - serious
     - The register side takes a new value only when two consecutive synchronized samples agree.
     - test=core_reset
   * - R3
     - A handshake could complete on the edge at which the logic entered reset. col_ready was high before the
       synchronized reset, the sender's beat completed on the first reset edge, and the packer's counters reset
       under it. The beat was lost.
     - serious
     - The port handshake flops reset one synchronizer stage earlier than the logic and are released with it.
     - an assertion in all runs, with resets in each cycle of a transfer in test=reset_min
   * - R4
     - A core reset discarded more than the chunk in flight. With chunk n in its sumcheck and 256 beats of
       chunk n+1 absorbed, a sender that resent chunk n and went on with chunk n+1 from beat 257 misframed all
       later chunks.
     - serious
     - The specification states that a core reset discards every beat since the last chunk whose final beat
       left the block, and where the sender and the transcript restart.
     - test=core_reset
   * - R5
     - The chunk budget held only at N = 64, while the rule for N picks 32 (about 56,800 cells against 61,600).
       At N = 32 each array pass takes 8,192 cycles and a chunk about 23,900, over a fixed 16,384.
     - serious
     - The limit is chunk_cycles - 2 x 262,144/N <= 8,192, with N read from the ID register by the testbench,
       and the estimates are restated.
     - the first synthesis and placement, and test=workload
   * - R6
     - The IR feed could not meet 3%. Single-point bumps on a 50 um pitch gave about 3.5% at 2.1 W/mm2, the
       SRAM columns draw about 3.8 W/mm2, and M6 and M8 are both horizontal and met only by chance.
     - serious
     - M7 straps join M6 to M8, each pad is given as several points on its M9 strap, the grid is densest over
       the SRAM columns, and an early static analysis runs before the floorplan is frozen.
     - signoff ir check and the early IR analysis
   * - R7
     - A tree built to 100 ps of clock slew fails sign-off, which holds ASAP7 clock pins to 60 ps at typical.
       The SS to typical slew ratio of clock buffers is 1.37 to 1.60, which turns 100 ps at SS into 63 to 73 ps at
       typical. An ICGx1 reaches 146 ps at 10 fF at SS.
     - serious
     - The tree is built to 60 ps at typical (about 80 to 95 ps at SS), the SDC keeps 100 ps, and each clock
       gate drives one buffer.
     - signoff clocks check and the clock-slew script
   * - R8
     - The round-overhead figure counted round 1, whose beat comes about 6,200 cycles after b_3, and a correct
       design failed a limit of 14.
     - minor
     - The figure is taken over rho_1..rho_10 only.
     - test=workload
   * - R9
     - Back-to-back ingress does not hold for a chunk that arrives early. With 256 beats absorbed, col_ready
       stays low for 128 cycles after the data store frees, while the first block is read out.
     - minor
     - The back-to-back assertion applies from an empty packer, and the gap is specified.
     - test=workload, test=overlap
   * - R10
     - The area and outline figures were low. The two GF(2^128) multipliers need about 1,650 pipeline flops
       each and the design about 13,800 flops. Cells are therefore at least 10,000 um2 and the core near
       248 x 198 um. The quoted 240 x 192 um gave 57.4% on the plan's own area.
     - minor
     - The estimates are restated, and the outline is computed from the measured netlist.
     - the first synthesis and placement
   * - R11
     - Utilization was defined on a netlist that does not exist at the floorplan. The scan swap after the
       floorplan adds about 1,000 um2, and 56% cannot hold both before and after it.
     - minor
     - Utilization is measured once, just after the swap, and the core is sized from the synthesized area plus
       the computed swap difference.
     - the floorplan check in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - No reset had a minimum length. A short joint reset released the core before the register request's
       drop had crossed. A stale request then acted on the freshly reset core and disabled it.
     - serious
     - Each reset is held for at least 32 ns, and both together at power-up. The length covers the register
       reset reaching the request flop and the low request crossing into the core before the core leaves reset.
     - test=reset_min
   * - S2
     - CONTROL.enable had no defined function that a test could check.
     - serious
     - A chunk whose first beat was accepted on either input port runs to its final beat. While enable is 0,
       neither port accepts the first beat of another chunk.
     - test=enable
   * - S3
     - A CONTROL write could be acknowledged during a core reset and still be lost, because the core had acted
       just before its reset returned enable to 1.
     - minor
     - The specification states that a core write overlapping a core reset may be lost or take effect after it,
       even if acknowledged, and that software rewrites CONTROL after such a reset.
     - test=core_reset

Floorplan revision
------------------

The floorplan was revised after the first routed layout (runs/a0_closure.rst): the transposes stand in one
column, the store pairs turn their inner columns to the array band, and the band holds the array, the
sumcheck engine and the weight expander. The revision was reviewed in the same way, against the requirements
and the revised plan only.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The band's width was derived from the three units alone (64.7 um at 0.62, plus 4.64 um of pin
       keep-outs, 69.3 um). The inner columns' registers, their repair buffers and the gap caps' reach also
       land there, which puts the band at 74.4 um by the plan's own figures, above its 70.83 um.
     - serious
     - The width is derived from every cell placed in the band, measured in the placed DEF: 8,100 um2,
       density 0.555 over 70.98 um, minimum 68.1 um. The floorplan check fails above a band density of 0.62.
     - floorplan check (CI)
   * - F2
     - The minimum core height was still given for store columns with a 20 um gap (188 um). The transpose
       column now sets it at 195.84 um.
     - minor
     - Corrected in the specification. The frozen outline (205.74 um) is above both.
     - none needed
   * - F3
     - The power density figures were those of the planned outline (2.1 W/mm2) and of a column average
       (3.8 W/mm2). Over the measured core it is 1.9 W/mm2, and 4.3 W/mm2 over a store macro's footprint.
     - minor
     - Corrected. The sign-off IR check takes each macro's own 6 mW.
     - sign-off ir
   * - F4
     - The store gap's track count had the routing cut applied and the M6 count had not.
     - minor
     - Both counts are given after the cut and the straps (830 and 1,880 tracks against 920 nets).
     - none needed
   * - F5
     - The ingress band is as narrow as the east band was when it overflowed, and with the slits closed its
       258 nets leave the strip on M6 or through the 5 um strips at the column's ends.
     - minor (risk)
     - No change. Global routing shows no overflow in the ingress band (congestion map in
       runs/a0_closure.rst).
     - global route of each run

The 1.2 GHz speed grade changes no architecture: its RTL, memories, floorplan, grid, pins and clock structure are
A0's, and only constraints and layout settings differ (RSU specification, 1.2 GHz speed grade). It was therefore
not reviewed again. Its risks were worked through in its run record instead: the column inputs' 253 ps inside the
block, the hold of scan hops under the 10 ps rule, and the routing at the inner weight column's pin edge.

Compact derivative
------------------

The compact derivative (RSU specification, compact derivative) keeps the RTL, memories, clocks and pins of A0
and changes the outline and the floorplan. The plan for it was reviewed against the requirements, the released
floorplan's derivation and the derivative's limits, with the arithmetic redone (C1, C2). The chosen floorplan
was then reviewed against the data flow before its first full layout, in the same way (C3 and later).

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A0's macro order cannot reach the outline. In a core of about 243.7 x 194.9 um the released columns and
       channels take 186.5 um of width and leave a 57.2 um band, where the band's 8,100 um2 of cells need
       71.7 um at 0.62.
     - serious
     - The floorplan is redesigned for the width: the data pair back to back, narrower port bands and weight
       channel, the band placed at 0.60. A0's order in the new die overflowed global routing by 12 tracks
       with its band at 57.2 um.
     - runs/compact.rst, floorplan candidates; floorplan check (CI)
   * - C2
     - Running the configurations side by side can change the released layouts, since a placement at another
       thread count is another placement.
     - serious
     - A0, B0 and the grade keep their released thread counts (4 to placement, 8 after), and make signoff
       runs the configurations in three lanes, each with its own folders and counts. The derivative runs on
       4 threads throughout.
     - runs/signoff.rst, release 1.2: the sha256 of A0's netlist and DEF and of B0's and the grade's DEFs
   * - C3
     - Hold room inside the block was 2.7 ps at FF in sign-off, not the 10 ps that the mend on routes keeps by
       the router's estimate, on scan hops from the data banks' read registers into the corner turn, whose
       register stands behind a clock gate about 25 ps later than the launch. Timing of the whole chip reads
       hold 4 to 6 ps worse, which would miss.
     - serious
     - The cause was the derivative's settings, which did not name its mode files: the shift-hold stage and
       the mend judged hold with A0's 5 ps uncertainty. With the derivative's files the mend padded 581 ends,
       and sign-off reads at least 7.3 ps on every end launched inside the block.
     - sign-off hold at FF in both modes; runs/compact.rst, hold room
   * - C4
     - The store registers are not where the floorplan's table puts them. The request registers of all four
       data banks, most of the inner data banks' read registers and the array's row register gather in the
       packer channel, so the inner banks' reads cross the data pair twice. The weight channel holds the
       request registers of all four weight banks, 521 um2 where the plan counted about 300 um2.
     - minor
     - No change to the layout, which routes with no overflow and meets setup with 52 ps. The specification
       says where the registers stand and why: the band is full at 0.60, and the packer channel has room.
     - global route and sign-off setup of each run; floorplan check medians (CI)
   * - C5
     - The band's minimum width leaves out the two pin keep-outs that A0's rule counts. By that rule the band's
       8,030 um2 need 73.3 um at 0.60, and it has 69.25 um. Its measured density was checked against 0.62,
       above the placement's own 0.60.
     - minor
     - The specification states the shortfall and the spill it causes (C4), and the floorplan check now
       holds the band's measured density at placement to 0.60.
     - floorplan check (CI)
   * - C6
     - Little M6 is left over the weight pair (89% in its worst rows), and the store columns end 0.78 um
       below the core's top edge, so the column ends carry almost no M2 and M4 routes.
     - minor (risk)
     - No change. Global routing ends with no overflow and detailed routing with no violation. A store gap
       of 21.84 um would leave 2 um at both ends but takes 2.16 um from the gap that carries the crossing
       nets below M5.
     - global route of each run
   * - C7
     - The pin section said that the east edge's 389 pins take about 195 um. A0's pins share places on their
       two layers and take 101 um, and the derivative's take 96 um of its edge.
     - minor
     - The specification is corrected. Pins stretched over the whole edge were tried and overflowed global
       routing by 3 tracks, so the derivative keeps A0's spread.
     - check-pins with order (own checks); runs/compact.rst
   * - C8
     - The 0.72 um transpose slits were closed below M5 over only 0.144 um, because the closure stopped
       0.288 um short of each macro's end, and one net ran M4 through a slit.
     - minor
     - The closure now runs from macro to macro, with the inset kept at the pin edge only.
     - floorplan check (CI), slit coverage

Functional review of the released parts
---------------------------------------

For release 1.3 the register port, the column packer's ingress and framing logic, the control crossing and the
resets were read against the RSU interface specification and the requirements, from the RTL, the interface and
the testbench's framing run. The datapath units, result correctness and the round latency were not read in this
round. A0, B0, the 1.2 GHz grade and the compact derivative's base layers carry the released RTL, and the metal
stepping of the compact derivative (rsu_compact_m1) carries the fixes of E1 and E2.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - framing_error can be set long after the misframed beat's transfer. While the data store holds chunk 0,
       chunk 1's beats 0 to 255 are absorbed. When the store frees, beats 256 and 257 enter the ingress skid
       together and wait while transpose half 0 is read out, and col_last is judged only when beat 256 is
       written to the transpose memory, 127 clk cycles after its transfer. A STATUS read acknowledged from 32 ns
       to about 136 ns after the transfer shows 0, against the column stream's 8 cycles, and a clear requested
       8 to 115 ns after it is served before the error is set. The error is late, never lost. The testbench's
       framing run misframes no beat that waits.
     - serious
     - The released parts keep their RTL. The interface specification states the erratum of revision 0x01 with
       its bounds (128 clk cycles, reads from 152 ns at 1.0 GHz, the clear window), and the integration notes
       list it by part. The metal stepping compares col_last with the port count one cycle after the transfer.
     - the erratum run, make errata-a0 (A0's RTL) and make errata-step (the stepping's), and make errata-gate
       on a final netlist
   * - E2
     - The ID register reads revision 0x01 in every part (0x52530120 at N = 32), since the revision is a
       package constant folded into the read mux. Software cannot tell a part that carries E1's fix from one
       that does not.
     - minor
     - The metal stepping reads revision 0x02. The interface's register map gives every part's revision. B0's
       logic is frozen, so it reads A0's value, and a value of its own stays open.
     - the stepping's testbench ID check, and the erratum run, which fails where the part reads another
       revision than the one it expects
   * - E3
     - The interface called a repeated CONTROL write idempotent, and a clear is not. A write of 0x3 clears the
       error, a misframed beat sets it again, and a register reset before reg_ack leaves reg_req high, so the
       write is served anew and clears the newer error unseen. The fix of R1 made the same claim.
     - minor
     - Documents only. The interface (requests that meet, register reset), the integration notes (software
       rules) and the specification (resets) say that a repeated clear also clears errors that arose since
       the first, and that software repeats a CONTROL write with bit 1 at 0 or reads STATUS first.
     - none needed beyond the corrected text
   * - E4
     - A CONTROL write issued while the core is held in reset is acknowledged only after the reset ends, however
       long. With rst_core_n low for 10 us, the write waits and every register access behind it waits too,
       STATUS reads included. This is as specified, since no port accepts a transfer while the logic behind it
       is in reset.
     - minor
     - No change to the RTL. The integration notes give the bound that the chip's bus time-out must allow (the
       longest core reset plus 16 reg_clk cycles, about 6 by the RTL, and 32 for a write begun before the
       reset), and the order that software follows (STATUS.core_in_reset read before a CONTROL write), with the
       race that remains.
     - test=core_reset and test=reset_min, which hold the acknowledge after the reset to 16 reg_clk cycles

Plan review of the metal stepping
---------------------------------

For release 1.3 the plan's section on the metal stepping of the compact derivative was read against the
requirements, the sign-off command's notes on the frozen, equivalence, function and closing checks, the
derivative's run record and the run times of release 1.2. The specification carries the fix of each finding
(RSU specification, compact derivative, spare cells, and metal stepping).

The review found these parts sound: spare cells against sign-off's structure and equivalence checks, a fix flop
under the frozen tree (a spare flop that is already a sink stays that sink, and spare flops carry no dont_touch,
which would stop the tree builder), E1's fix from the skid buffer's flops and the port count with about 290 ps
of setup left at the 550 ps input delay, the starting utilization (spares placed after global placement are not
counted), the stepping's use of the derivative's locked limits, sign-off's base_layers freeze for a metal-only
change, and A0's coverage and mutants.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - RTL parameters cannot carry the stepping. Sign-off's RTL check and the testbench read the design's Verilog
       and the locked bench, which build A0's behaviour (revision 0x01, late framing error), so the stepping's
       netlist fails both. The design file takes defines, not parameters, and the bench may not override
       parameters. Editing rtl/ would rerun A0's synthesis, whose byte identity would then rest on untested
       naming.
     - serious
     - rtl/, tb/ and the frozen scripts stay as they are. The stepping's RTL and bench changes are patches that
       make applies to copies, its design file lists the copies, and its reference netlist is the copies
       synthesized under A0's constraints.
     - the stepping's sign-off (equiv, rtl, bench), and the sha256 of A0's netlist and routed DEF and of B0's
       and the grade's routed DEFs from the release build, against release 1.2's
   * - M2
     - Five configurations signed off twice do not fit the landing. Release 1.2's four took 3 h 35 min in make
       signoff and 6 h 15 min with the release runs. A fifth adds two sign-off runs of about an hour and waits
       for the base's routing, at two runs at once for memory, about 7 to 8 h.
     - serious
     - A release signs off each configuration once, with the release bars, from record rows committed from
       layouts that the clean build reproduces byte for byte. make signoff runs four lanes with two sign-off
       slots, and SIGNOFF_FLAGS=--release gives the release bars.
     - the release build's time and peak memory. The release build was not run in release 1.3, so the fix is
       not shown to fit
   * - M3
     - The metal change can eat the last of the hold room inside the block. The derivative's worst end launched
       inside the block is +7.3 ps at FF (a corner-turn scan hop in the column packer), where timing of the
       whole chip needs about 7. E1 is routed in the column packer, a reroute of untouched nets once moved
       slack by several ps, and no cell may be added to mend it.
     - serious
     - The base keeps a reserve there as sign-off measures it, the stepping reroutes only its changed nets with
       every other wire held, and both are held to 7 ps inside the block and 3 ps at ports at FF.
     - the hold-reserve check (checks/hold_reserve.tcl) in the stepping's and the base's own checks, and
       sign-off hold at FF in both modes. Both pass in release 1.3 (make step-checks and the stepping's
       sign-off): the stepping keeps 9.5 ps inside the block and 4.4 ps at ports, as its base does, whose mend
       on routes now runs in two rounds
   * - M4
     - The band had no measured room for spare cells. It is placed at 0.60 and measured 0.595, about 60 to
       110 um2 below the floorplan check's bar. Twenty clusters of about 4 um2 over the array, the sumcheck and
       the expander would fill it, and at 0.62 its vertical layers overflowed.
     - minor
     - The spare budget was set by placement and global-route candidates with the spares in, before the base's
       first full layout. Five datapath clusters of 1.55 um2 stand in the band, which measures 0.596, so the
       weak flops were not sized.
     - runs/compact.rst, release 1.3: trials 1 and 2 at placement and global route, their variants, and the
       detailed route of trial 2
   * - M5
     - Laying out the base again changes what release 1.2 handed to chip integration. Spare flops on the chains
       change the published chain lengths, and new clock-tree sinks change the insertion delays and boundary hold
       arcs, under the same configuration name and revision.
     - minor
     - The base layers of release 1.3 replace release 1.2's derivative layout, which is taken as not taped out.
       Their views, latencies, chains, arcs and record row are published again.
     - the base's views (make compact-views) and the integration notes, compact derivative

Review of the store release
---------------------------

For release 1.4 the sequencer gives the data store back to the column packer when the chunk's final fold has
landed, not when its final beat is accepted, and counts up to three chunks in flight (RSU specification, chunk
sequence). The change was read against the interface specification and the RTL, and worked through with a copy
of the ingress run that adds store-ownership probes, random enable changes and resets, a column start in the
retire cycle, and early challenges.

The review found these parts sound: no unit reads or writes the data store without owning it (the sumcheck
engine's last write is issued before the final fold lands); the packer's chunk tags cannot alias with three
chunks in flight, and no fourth chunk can start, because beat 256 of a chunk waits for the grant after the one
ahead has been read out; the chunk count neither overflows nor underflows, a column start in the retire cycle
included, and a core reset clears it; enable written to 0 with three chunks in flight lets the started chunks end
and starts no other; busy and CHUNKS read correctly throughout; chunk_cycles (22,741), the round overhead (9) and
the column stream's 160- and 140-cycle bounds are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The store went back at sumcheck_done, which the engine gave only when its final beat entered the result
       port. With rho_9 and rho_10 offered early and beat 16 held by the receiver, beats 16 and 17 fill the
       result port's buffer, the final fold is done but its beat waits in the engine, and chunk 1, first
       offered 100 cycles after rho_10, stopped for 2,672 cycles after 256 beats. The column stream promises
       512 beats back to back once every started chunk has had its final fold.
     - minor
     - The engine's done pulse comes with the final fold's last landing. Its beat is read from the held
       registers, so the store is free from then on.
     - case 5 of the ingress run, which offers every challenge early and holds beat 16
   * - S2
     - The erratum E1 figures measured on the RTL (the last STATUS read without the error 135.8 ns and the first
       with it 151.8 ns after the transfer) moved with the earlier grant, which shifts the clk phase against
       reg_clk. The stated bounds (127 cycles, 152 ns) still hold.
     - minor
     - The interface gives the figures of the erratum run on the mended RTL and the rebuilt netlists.
     - the erratum run in every configuration's own checks
