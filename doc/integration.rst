RSU integration notes
=====================

The RSU is a flat hard block in ASAP7, 262.764 x 210.060 um, with 97,272 standard cells after routing (71,993
from synthesis) and twelve SRAM macros, and the accelerator carries 16 copies. Each copy takes its columns from one HBM3E pseudo-channel on its west edge, and exchanges
challenges and results with the Fiat-Shamir transcript unit on its east edge. The register port and scan sit on
the north edge. The port protocols and register map are in the RSU interface specification, and the budgets are
derived in the RSU specification.

Clocks
------

- clk runs at 1.0 GHz, the pseudo-channel rate (32 DQ at 8 Gb/s gives 256 bits a nanosecond). The column
  sender and the transcript unit must run on the same clock, because the three streams are synchronous to clk.
- reg_clk runs at 250 MHz and is asynchronous to clk. The block synchronizes everything that crosses.
- In shift mode both clock pins carry the tester's 100 MHz clock and scan_en is 1. In func the chip holds
  scan_en at 0.
- Port budgets count from the mean clock arrival at the block's clock pins. The chip's clock at the sending and
  receiving registers outside the block must be balanced against that mean, and the Liberty view carries the
  port timing.

Resets
------

- rst_core_n and rst_reg_n are active low and asynchronous, and each is synchronized inside the block in its
  own clock.
- Each must be held low for at least 32 ns with both clocks running. At power-up both are held low together for
  at least 32 ns, with both clocks already running, and rst_reg_n falls no later than 8 ns after rst_core_n (the
  interface specification, both resets). Shorter pulses are not supported, because a short joint
  reset can leave a stale register request that disables the core.
- The block leaves a core reset 2 to 5 ns after rst_core_n rises, and a register reset 8 to 20 ns after
  rst_reg_n rises.
- A core reset discards the chunks that have not ended, including columns of the next chunk already absorbed.
  The chip must then restart the column sender at beat 0 of the oldest chunk without a final beat, restart the
  transcript at that chunk's r_0, and drop the result beats of unfinished chunks that it has already taken.
- A register reset alone leaves the core's traffic and state as they were.

Software rules
--------------

- Rewrite CONTROL after any core reset, with bit 1 at 0 unless an error seen after the reset is to be cleared.
  A core reset sets enable to 1, and a CONTROL write that overlaps the reset may be lost even if acknowledged.
  Because enable is 1 from the reset on, a new chunk can start before the rewrite, so a chip that must keep the
  block stopped across a core reset holds off the column sender and the transcript until CONTROL has been
  rewritten.
- To stop the block, write enable = 0 and read STATUS until busy is 0. A chunk that has started always runs to
  its final beat, so its challenges must still be supplied. Reads within 24 ns of the write's acknowledge can
  show stale values.
- To clear a framing error and keep running, write 0x3 to CONTROL. Each CONTROL write also sets enable from
  bit 0.
- After a register reset, repeat any access whose acknowledge was not seen. A repeated enable is harmless, but a
  repeated clear also clears any framing error that arose since the first clear was served, and that error is then
  never seen. Repeat a CONTROL write with bit 1 at 0, or read STATUS first and take a framing_error of 1 as an
  error before clearing it again. The block itself serves a reg_req that is still high after a register reset as a
  new request, so a host that holds reg_req through the reset repeats the write as well.
- Read STATUS before a CONTROL write, and write only while core_in_reset reads 0. A CONTROL write that arrives
  while the core is held in reset is acknowledged only after the reset ends, and every register access behind it
  waits with it, STATUS reads included. The read keeps such waits rare but cannot rule them out, because
  core_in_reset reads 1 only from about 30 ns after rst_core_n falls and a reset can begin between the read and
  the write. The chip's bus time-out must therefore allow for the wait (below).
- CHUNKS counts final beats since the last core reset in 16 bits and wraps.

The bus time-out for a CONTROL write issued while the core is in reset must allow the longest core reset that the
chip applies plus 16 reg_clk cycles (64 ns), the bound for the acknowledge after rst_core_n rises in the RSU
interface specification (register port, handshake). From the RTL the acknowledge comes sooner. The core logic
leaves reset at most 5 ns after the rise, the core's acknowledge flop rises at the next clk edge, and the
acknowledge then passes the two-stage reg_clk synchronizer (one edge more for a metastable first capture) and the
reg_ack register, at most 16 ns more. That is 22 ns, or six reg_clk cycles, and the testbench's core reset runs
hold the acknowledge to the 16 cycles. A write whose handshake began before the reset started, at most 16 reg_clk
cycles earlier since the core was out of reset, can wait for the same reset, so a time-out that serves every
CONTROL write allows the longest core reset plus 32 reg_clk cycles (128 ns).

Errata
------

Parts of revision 0x01 set STATUS.framing_error up to 128 clk cycles after a misframed beat's transfer, where
the interface states 8 cycles, for beats 256 and 257 of a chunk that started while the data store held the
previous chunk (E1). They all read revision 0x01 in the ID register, so software cannot tell them apart by it
(E2). The bounds and the clear window are given in the RSU interface specification (errata). The metal stepping
of the compact derivative carries both fixes.

.. list-table::
   :header-rows: 1
   :widths: 30 20 12 19 19

   * - Part
     - Configuration
     - Revision
     - E1, late framing error
     - E2, revision in ID
   * - A0
     - rsu
     - 0x01
     - affected
     - affected
   * - B0
     - rsu_b0
     - 0x01
     - affected
     - affected, open
   * - 1.2 GHz grade
     - rsu_1200
     - 0x01
     - affected
     - affected
   * - compact derivative, base layers
     - rsu_compact
     - 0x01
     - affected
     - affected
   * - compact derivative, metal stepping
     - rsu_compact_m1
     - 0x02
     - fixed
     - fixed

B0's logic is frozen, so it reads A0's revision, and a value of its own stays open. E3 (a repeated clear) and
E4 (a CONTROL write during a core reset) are rules for software and the chip in every part, given above.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 14 56 18

   * - Edge
     - Layers
     - Ports
     - Pins
   * - west
     - M4, M6
     - col_valid, col_last, col_data[255:0], col_ready
     - 259
   * - east
     - M4, M6
     - chal_* from 115.7 to 149.2 um, res_* on either side of them (19 pins to the north)
     - 389
   * - north
     - M5, M7
     - clk near the middle, reg_clk, rst_core_n, rst_reg_n, reg_*, scan_en, scan_in[7:0], scan_out[7:0]
     - 94

Pins of one layer stand at least 0.5 um apart, and the pins of an edge's two layers share places, so the east
pins take 53.2 to 154.1 um of the edge and the west pins 68.5 to 195.0 um. The exact positions are in the LEF
view, and both revisions have the same pins. Inputs are timed with a BUFx4_ASAP7_75t_R driver and outputs with
a 5 fF load. A longer wire outside the block must be buffered by the chip.

Timing at the boundary
----------------------

Every port is registered at its pin. The budgets that sign-off holds count from the mean arrival of the port's
clock at the block's registers:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Ports
     - Input delay
     - Output delay
     - Clock
   * - col_*
     - 550 ps
     - 550 ps
     - clk
   * - chal_*, res_*
     - 400 ps
     - 450 ps
     - clk
   * - reg_*
     - 1.6 ns
     - 1.6 ns
     - reg_clk
   * - every port in shift mode, scan_in and scan_out included
     - 1.6 ns
     - 1.6 ns
     - the tester's 100 MHz clock on both pins

The Liberty views give the same boundary from the clock pins, with the tree's insertion inside. The figures
below are, for each bus, the worst bit at the smallest slew and load of the tables: for an input the larger of
the rising- and falling-data hold constraints, for an output the earliest and the latest clock-to-output of its
bits and edges (make view-arcs, checks/view_arcs.py, on the views of release 1.4; B0 in brackets where
it differs from A0):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Arc, A0 (B0)
     - SS
     - TT
     - FF
   * - col_data hold after clk
     - 130.6 ps
     - 116.8 ps
     - 106.9 ps
   * - col_valid and col_last hold after clk
     - 161.8 (146.4) ps
     - 134.9 (126.1) ps
     - 119.1 (113.6) ps
   * - chal_data hold after clk
     - 99.7 (99.8) ps
     - 95.7 (95.8) ps
     - 92.3 (92.4) ps
   * - chal_valid hold after clk
     - 108.6 (108.7) ps
     - 97.9 (98.0) ps
     - 90.9 ps
   * - res_ready hold after clk
     - 104.8 ps
     - 90.8 ps
     - 88.4 (88.5) ps
   * - reg_addr, reg_req, reg_wdata, reg_write hold after reg_clk
     - 23.4 (1.6) ps
     - 22.3 (9.0) ps
     - 19.4 (11.2) ps
   * - clk to res_data
     - 361.5 to 520.6 ps
     - 265.2 to 370.7 ps
     - 210.7 to 286.2 ps
   * - clk to res_valid and res_last
     - 401.3 to 443.1 (402.3 to 444.1) ps
     - 290.6 to 319.0 (291.2 to 319.6) ps
     - 228.4 to 249.0 (228.9 to 249.5) ps
   * - clk to col_ready, chal_ready
     - 393.6 to 421.0 ps
     - 287.1 to 309.4 ps
     - 227.0 to 246.9 (227.1 to 246.9) ps
   * - reg_clk to reg_rdata and reg_ack
     - 161.8 to 194.5 ps
     - 114.0 to 134.1 (113.9 to 134.1) ps
     - 86.7 to 100.5 ps

Release 1.0's notes gave the rising-data hold of bit 0 only (111 ps for col_data at FF), where the table gives
the worst bit with either data edge.

The clock insertion delay from clk to the registers is 211 to 272 ps at SS (mean 252), 161 to 209 ps at TT
and 133 to 173 ps at FF, and from reg_clk 61, 45 and 37 ps (own clock-slew script on sign-off's parasitics).
The chip must balance its clock at the sending and receiving registers to these latencies. The hold figures
above show that a sender whose column data, valid or last changes less than 120 ps after clk at the pin at FF
(162 ps at SS), or whose challenge data or valid changes less than 93 ps (109 ps at SS), breaks hold inside A0.

Hold inside the block is signed off with the block's own constraints, from its clock pins with the driving cell
and slew that they state. Timing of a whole chip with the block's netlist and SPEF in it can read that hold a
few ps worse: the sign-off command's notes on closing (asap7, at 20,000 cells and more) report 4 to 6 ps on this
kit. The block's own worst hold slack at FF, with its hold uncertainty counted (5 ps A0, 10 ps B0, the grade
and the compact derivative), on paths launched inside the block, and on paths from an input port, whose hold is
the constraints' minimum input delay and which the chip's own timing of the sender replaces:

- A0: +5.2 ps inside (a scan hop from a weight expander register into a result-port drain register); from
  ports +0.7 ps, scan_in[7] into its chain's first flop in shift mode, and +5.9 ps, reg_addr[2], in func.
- B0: +5.8 ps inside; from ports +9.4 ps, reg_addr[2], in both modes.
- 1.2 GHz grade: +7.5 ps inside (a scan hop between two accumulator registers of the subfield array); from
  ports +0.7 ps, col_data[238] into its ingress skid register, in both modes. The grade's mend on routes keeps
  this room on purpose (the grade's run record, 1.2 GHz speed grade, hold room for chip timing).
- Compact derivative, base layers of release 1.4: +9.95 ps inside (a data-store write-data register into its
  SRAM pin, an estimate); from ports +4.6 ps, col_data[31] into its ingress output register, in both modes (own
  hold-reserve check of make compact-checks, and sign-off). Its mend on routes keeps this room in two rounds,
  with 8 ps at port ends (RSU specification, compact derivative, layout).
- Compact derivative, metal stepping: +9.95 ps inside and +4.6 ps from ports, as in the base (own hold-reserve
  check of make step-checks, and sign-off).

Power feed
----------

- The block uses M1 to M7 for signals. M8 and M9 carry only its supply mesh, and the chip routes no signal over
  the block.
- The supply pins are the M9 straps, VDD and VSS, 1.5 um wide and running the die's height, each rail's
  straps 5 um apart and the two rails interleaved 2.5 um apart. The block is fed from the chip's bumps over
  it, 16 um pads on a 50 um grid for each rail, VDD and VSS offset by half a pitch (25 um), with the first VDD
  pad centre at (12.5, 12.5) um from the block origin. Sign-off takes each pad as twelve points, four 4 um
  apart along each of the three straps of its rail under it (the bump feed points that the grid stage
  writes; 256 for VDD and 240 for VSS). The chip floorplan must keep that offset.
- Static IR drop within the block is at most 3% per rail, counted from the bump to the cell rail. The
  sign-off run on the workload gives 1.49% for A0, with each SRAM taken at 6 mW. Drop in the package and bumps
  is the chip's share and is outside that figure.
- The block draws 128.3 mW on the workload at 1.0 GHz (A0 sign-off), of which 106 mW are the twelve SRAMs as
  their views and the 6 mW each state. These figures rest on the typical-only SRAM views and are estimates.

Scan
----

Eight chains, stitched by location after placement. Chains 0 to 6 hold the clk flops (2,148 or 2,149 each) and
chain 7 the 123 reg_clk flops. Each runs from scan_in[N] to scan_out[N]. The flops are SDFH cells with QN only,
so a chain inverts at each flop. scan_out[N] is an AND2 of the chain's last flop and scan_en, so it reads 0 in
func. In shift mode scan_en is 1, both clock pins carry the tester's clock, and every clock gate is open. No
chain ends on a synchronizer's first stage. make checks shifts a pattern through every chain on the final
netlist.

Hand-off views
--------------

``make views`` builds the A0 views into build/views, and ``make views-b0`` the B0 views into build/views_b0,
each from its revision's routed database. The timing models are written one corner a session, since a session
with several corners gives the fast model the slow corner's delays, and from SDC copies without
set_driving_cell.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - rsu.gds
     - full layout, with the standard cells merged (the SRAMs stay empty cells, as the kit ships no layout)
   * - rsu.lef
     - outline, pins and their layers, routing blockages on M1 to M9, supply pins on M9
   * - rsu_SS.lib, rsu_TT.lib, rsu_FF.lib
     - port timing at SS (0.63 V, 100 C), TT and FF, from the func constraints of the revision
   * - rsu.v
     - Verilog netlist after scan insertion, with the 8 chains stitched
   * - rsu_SS.spef, rsu_TT.spef, rsu_FF.spef
     - parasitics at each corner
   * - func_SS.sdc, func_TT.sdc, func_FF.sdc, shift_SS.sdc, shift_TT.sdc, shift_FF.sdc
     - the block's constraints by mode and corner, each standing alone (below)

Timing in the views that passes through the SRAM macros rests on typical-only models derated by 10%, and is an
estimate. So are the power and IR figures above.

Constraints for the chip
------------------------

Each configuration hands off six constraint files in its views folder, one for each mode and corner: func_SS.sdc,
func_TT.sdc, func_FF.sdc, shift_SS.sdc, shift_TT.sdc and shift_FF.sdc. These are all that a chip team reads for the
block's constraints, and each corner of a mode is timed with that corner's file. None of them sources another file,
and none needs the sign-off tool or any variable of the session that reads it.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - Configuration
     - Views folder
     - Written from
   * - A0
     - build/views
     - constraints/func.sdc, constraints/shift.sdc
   * - B0
     - build/views_b0
     - constraints/b0/func.sdc, constraints/b0/shift.sdc
   * - 1.2 GHz grade (rsu_1200)
     - build/rsu_1200/views
     - constraints/rsu_1200/func.sdc, constraints/rsu_1200/shift.sdc

Each file holds the mode's committed constraints as the timer reads them on the routed layout after the clock
tree, with the file's corner alone loaded, written back out by the timer. It keeps the clocks as propagated clocks,
the uncertainties, the case analysis on scan_en, every exception, the port drive and load, the derates and the
transition limits. Times are in ps and loads in fF, as the set_units line at its top states, and its first lines
name its corner.

The committed files count each port budget from the mean clock arrival at the block's registers, which is only
known once the tree is built. Sign-off reads them one corner at a time, and at each corner takes the register
whose clock arrival lies nearest that corner's mean as the reference. The views resolve the budgets in the same
way. Every set_input_delay and set_output_delay names its clock and a -reference_pin, the clock pin of the
register that sign-off takes at the file's corner, so a file is right at its own corner only. The chip's timer
must time the block's own tree, from the netlist and SPEF views, for these delays to hold. The register is chosen
among those that OpenSTA clocks in the mode, because OpenSTA passes no clock through a clock gate whose test enable
is held at 1, and a reference pin behind such a gate would leave its ports untimed in shift mode.

Release 1.1 handed off one file a mode, with one reference register near the mean at SS, TT and FF. Its port
paths lay up to 1.7 ps (A0), 0.85 ps (B0) and 2.2 ps (grade) from the committed files, because sign-off takes a
different register at each corner. We no longer write that file. A chip's timer pairs constraints with a corner
in any case, as an analysis view or scenario of one mode and corner, so one file a corner costs the chip team
nothing, while one file for every corner would time each corner slightly apart from sign-off.

Sign-off times one corner a session, and we advise the same with OpenSTA. In a trial outside make views we read
A0's func_SS.sdc and func_FF.sdc as two modes of one openroad 26Q2 session (read_sdc -mode, define_scene). Input paths
timed exactly as in sessions of one corner, but output paths differed by up to 19.1 ps. We have not found the
cause.

``make views``, ``make views-b0`` and ``make grade-views`` check every file before the views are complete. A fresh
openroad session reads the final DEF, the corner's Liberty and the view's SPEF, then the view with Tcl's source
command disabled, and a second session reads the committed file in the same way. Either session fails on an
object that the layout lacks. For every mode and corner, the view must name the committed file's reference pins,
and each endpoint of the input, output, crossing, reset and scan_in paths, and the worst setup and hold slack of
the block, must agree within 0.001 ps. The table of results and pins stands in sdc_check.rpt in the views folder.
In make views of commit 93afe6b on A0, a view with one input delay raised by 2 ps (col_data[0] in func_SS.sdc)
failed at the two endpoints behind that port, and views naming a missing reference pin or port failed in their
sessions.

The worst difference of a port path between view and committed file, in ps, before (release 1.1's views, from
the one make signoff of commit 186edeb) and after (make views at commit 93afe6b, on copies of that run's routed
databases):

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - Configuration, mode
     - Views
     - SS
     - TT
     - FF
   * - A0, func
     - before
     - 0.124
     - 0.135
     - 0.588
   * - A0, shift
     - before
     - 1.698
     - 0.652
     - 0.881
   * - B0, func
     - before
     - 0.209
     - 0.068
     - 0.080
   * - B0, shift
     - before
     - 0.846
     - 0.171
     - 0.761
   * - grade, func
     - before
     - 0.124
     - 2.245
     - 1.719
   * - grade, shift
     - before
     - 0.601
     - 0.522
     - 1.066
   * - every configuration and mode
     - after
     - 0.000
     - 0.000
     - 0.000

After the change every view names the committed file's reference pins, and no endpoint differs in the results'
last digit (1e-6 ps).

B0
--

B0 keeps A0's outline, macros, pins, clock tree and logic. Its rules differ in two figures: hold uncertainty
10 ps (A0: 5 ps) and data transition at most 110 ps (A0: 150 ps), in constraints/b0/func.sdc and shift.sdc. The
ECO adds hold buffers and resizes drivers (the B0 hold and transition ECO run record), so B0's netlist, SPEF and Liberty differ from
A0's, and a chip that moves to B0 takes all of its views. The LEF and the supply pins are the same. The port
budgets, the reset sequence and the scan chains do not change.

1.2 GHz grade
-------------

The grade (configuration rsu_1200) replaces the 1.0 GHz part on a chip whose pseudo-channels run at 9.6 Gb/s.
It has A0's outline, LEF pins, supply pins and bump pattern, and its protocols are A0's cycle for cycle, as the
RSU interface specification states for the grade. Its eight scan chains have A0's ports and lengths (seven of
2,148 or 2,149 clk flops, one of 123 reg_clk flops), but are stitched by location on the grade's own
placement, so the order of flops along a chain, and with it the test patterns, differ from A0's.

- clk runs at 1.2 GHz (833 ps). reg_clk stays at 250 MHz and the tester's shift clock at 100 MHz.
- The port budgets in ps are A0's (550 ps for col_*, 400 and 450 ps for chal_* and res_*, 1.6 ns for reg_*),
  counted from the mean clock arrival as in A0. At 833 ps the column inputs keep 253 ps inside the block.
- The reset minimum of 32 ns and the software rules hold unchanged. The core leaves a reset 1.7 to 4.2 ns
  after rst_core_n rises.
- Latencies in cycles are A0's: at most 4P + 14 clk cycles from a challenge to its round's beat, and a chunk
  every 22,741 cycles on the sustained workload (18.9 us).
- Its rules are B0's: 10 ps hold uncertainty and 110 ps data transition, in constraints/rsu_1200/. The crossing
  and reset bounds are 833 ps.

Boundary arcs of the grade's views beside A0's (make view-arcs, on the grade's views of release 1.4), worst bit
of each bus at the smallest slew and load of the tables, as in the A0 table above:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Arc, grade (A0)
     - SS
     - TT
     - FF
   * - col_data hold after clk
     - 179.4 (130.6) ps
     - 138.0 (116.8) ps
     - 118.8 (106.9) ps
   * - col_valid and col_last hold after clk
     - 165.0 (161.8) ps
     - 128.6 (134.9) ps
     - 108.9 (119.1) ps
   * - chal_data hold after clk
     - 170.0 (99.7) ps
     - 136.3 (95.7) ps
     - 118.2 (92.3) ps
   * - chal_valid hold after clk
     - 138.4 (108.6) ps
     - 113.4 (97.9) ps
     - 98.6 (90.9) ps
   * - res_ready hold after clk
     - 169.5 (104.8) ps
     - 134.2 (90.8) ps
     - 116.7 (88.4) ps
   * - reg_addr, reg_req, reg_wdata, reg_write hold after reg_clk
     - 7.9 (23.4) ps
     - 11.6 (22.3) ps
     - 14.9 (19.4) ps
   * - clk to res_data
     - 347.7 to 460.6 (361.5 to 520.6) ps
     - 254.5 to 332.3 (265.2 to 370.7) ps
     - 200.6 to 261.4 (210.7 to 286.2) ps
   * - clk to res_valid and res_last
     - 382.5 to 399.4 (401.3 to 443.1) ps
     - 277.3 to 286.9 (290.6 to 319.0) ps
     - 218.3 to 224.4 (228.4 to 249.0) ps
   * - clk to col_ready, chal_ready
     - 317.1 to 379.1 (393.6 to 421.0) ps
     - 239.6 to 276.8 (287.1 to 309.4) ps
     - 195.7 to 219.9 (227.0 to 246.9) ps
   * - reg_clk to reg_rdata and reg_ack
     - 171.8 to 221.8 (161.8 to 194.5) ps
     - 120.5 to 151.6 (114.0 to 134.1) ps
     - 90.9 to 112.4 (86.7 to 100.5) ps

A sender whose column data changes less than 119 ps after clk at the pin at FF (180 ps at SS), or whose
challenge data changes less than 119 ps (171 ps at SS), breaks hold inside the grade.

The grade's clock insertion delay from clk to the registers is 211 to 272 ps at SS (mean 253), 154 to 202 ps at
TT (mean 187) and 123 to 164 ps at FF (mean 151), and from reg_clk 66, 49 and 39 ps (own clock-slew script of
make grade-checks, on the parasitics of the sign-off run in make grade-signoff), against A0's means of 252, 192
and 159 ps. The chip balances its clock to these latencies as for A0.

- Power on the workload was 155.0 mW at TT (A0 128 mW) in the grade's sign-off of release 1.4, of which 126.8 mW
  are the SRAMs at 7.2 mW each as the grade's limits state them, and static IR drop 1.80% on VDD and 1.23% on
  VSS (limit 3%). Both rest on the typical-only SRAM views and are estimates.
- The grade's netlist, SPEF and Liberty views differ from A0's and B0's, so a chip that moves to the grade
  takes all of them from build/rsu_1200/views (make grade-views).

Compact derivative
------------------

The compact derivative (configuration rsu_compact) is the 1.0 GHz part in a die of 249.156 x 199.260 um
(49,647 um2, 89.9% of A0's), for a chip that places sixteen RSUs in a smaller slot of the same shape. Its RTL,
synthesized netlist, protocols, port budgets, clocks, resets, scan ports, pin edges, pin layers and the order of
the pins along each edge are A0's. The chip takes from build/rsu_compact/views (make compact-views) its own
LEF, netlist, SPEF, Liberty and SDC views, since the layout is new.

- Pins sit at the same fraction of each edge as A0's, each on the nearest track of its layer: the west pins
  from 65.0 to 185.0 um, the east pins from 50.4 to 146.1 um (challenge port from 109.7 to 141.6 um, result
  port on either side of it), the north pins from 3.9 to 245.1 um with clk near the middle. Pins of one layer
  stand about 0.47 um apart. The exact positions are in its LEF.
- Its rules are B0's: 10 ps hold uncertainty and 110 ps data transition, in constraints/rsu_compact/.
- The supply pins are the M9 straps as in A0, at the same pitches from the die's origin. The bumps keep A0's
  50 um grid from (12.5, 12.5) um, which gives 20 pads of each rail, each given to sign-off as twelve points.

Release 1.3 lays the derivative out again with spare cells in its base layers, for fixes in metal alone (RSU
specification, compact derivative, spare cells). This layout replaces release 1.2's derivative layout, which is
taken as not taped out, under the same configuration name and revision 0x01. The spares are placed after global
placement, so the floorplan, outline, supply pins and bumps are release 1.2's. The netlist after layout,
the parasitics, the timing views, the clock tree and the scan chains are new, and a chip that took release
1.2's views takes all of them again.

- The 14 spare flops are sinks of the clock tree and stand on the scan chains of their clocks, so the chains are
  longer than A0's:

  .. list-table::
     :header-rows: 1
     :widths: 40 30 30

     * - Chains
       - Release 1.2 layout
       - Release 1.3 base layers
     * - 0 to 6, clk
       - 2,148 (chains 0, 1, 2, 4, 5) and 2,149 (chains 3, 6)
       - 2,150 (chains 0 to 5) and 2,151 (chain 6)
     * - 7, reg_clk
       - 123
       - 124

  The order of flops along each chain, and with it the test patterns, follow the new placement.
- The boundary arcs below are those of release 1.4's views, the clock latencies those of release 1.3's, and
  both replace release 1.2's. The chip balances its clock to them as for A0.

Boundary arcs of the base layers' views beside A0's (make view-arcs, on build/rsu_compact/views of release
1.4), worst bit of each bus at the smallest slew and load of the tables:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Arc, derivative (A0)
     - SS
     - TT
     - FF
   * - col_data hold after clk
     - 153.4 (130.6) ps
     - 125.1 (116.8) ps
     - 111.1 (106.9) ps
   * - col_valid and col_last hold after clk
     - 162.9 (161.8) ps
     - 126.1 (134.9) ps
     - 107.0 (119.1) ps
   * - chal_data hold after clk
     - 160.1 (99.7) ps
     - 128.8 (95.7) ps
     - 111.5 (92.3) ps
   * - chal_valid hold after clk
     - 105.8 (108.6) ps
     - 93.1 (97.9) ps
     - 86.9 (90.9) ps
   * - res_ready hold after clk
     - 150.4 (104.8) ps
     - 122.3 (90.8) ps
     - 106.1 (88.4) ps
   * - reg_addr, reg_req, reg_wdata, reg_write hold after reg_clk
     - -6.6 (23.4) ps
     - 3.7 (22.3) ps
     - 7.4 (19.4) ps
   * - clk to res_data
     - 334.0 to 505.3 (361.5 to 520.6) ps
     - 242.6 to 360.6 (265.2 to 370.7) ps
     - 191.2 to 284.9 (210.7 to 286.2) ps
   * - clk to res_valid and res_last
     - 380.5 to 463.4 (401.3 to 443.1) ps
     - 277.2 to 328.8 (290.6 to 319.0) ps
     - 219.4 to 255.9 (228.4 to 249.0) ps
   * - clk to col_ready, chal_ready
     - 397.7 to 425.4 (393.6 to 421.0) ps
     - 287.6 to 303.3 (287.1 to 309.4) ps
     - 225.3 to 236.3 (227.0 to 246.9) ps
   * - reg_clk to reg_rdata and reg_ack
     - 173.5 to 196.4 (161.8 to 194.5) ps
     - 121.0 to 134.4 (114.0 to 134.1) ps
     - 90.7 to 100.0 (86.7 to 100.5) ps

A sender whose column data or valid changes less than 112 ps after clk at the pin at FF (163 ps at SS), or
whose challenge data changes less than 112 ps (161 ps at SS), breaks hold inside the derivative.

The derivative's clock insertion delay from clk to its 15,051 register and 12 SRAM clock pins is 248.1 to
281.8 ps at SS (mean 265.2), 182.4 to 205.9 ps at TT (mean 195.4) and 146.9 to 168.9 ps at FF (mean 157.5), and
from reg_clk to its 124 registers 64.9, 48.0 and 38.9 ps on average, in both modes (own clock-slew script in the
base's own checks of this build, make compact-checks, on the parasitics of its sign-off). A0's means are 252, 192
and 159 ps.

- Power on the workload is 128.5 mW at TT (A0 128.3 mW) in the base's sign-off of release 1.4, and static IR
  drop 1.42% (9.94 mV) in the same run (limit 3%). Both rest on the typical-only SRAM views and are estimates.
- That sign-off (signoff/rsu_compact.toml, on the layout of commit 9bf251c) ended SIGNOFF PASS with 29 checks
  passed. Its worst setup is +98.9 ps at SS and its worst hold +4.6 ps at FF in both modes (col_data[31]).
- The base's own checks (make compact-checks) run on the same layout and parasitics: utilization 62.46%, SLVT
  1.4% of cells, hold buffers 1.05% of cell area, clock slew at every tree pin, all eight chains shifted, the
  four-state run, the pins against A0's, the 203 spare instances in place and unused, the hold reserve at FF
  and the erratum run at revision 1 on the RTL and on the final netlist.
- Against the 1.0 GHz part, the derivative differs in its outline, pin positions, floorplan, grid extent, spare
  cells, netlist after layout, parasitics, timing views and scan chains (length and order); its RTL, ports,
  protocols, budgets, clocks and reset rules are A0's.

Metal stepping of the compact derivative
----------------------------------------

The metal stepping (configuration rsu_compact_m1) is the compact derivative's first stepping, made on the base
layers of release 1.4 by changes to the metal layers alone. It reads revision 0x02 in the ID register
(0x52530220 at N = 32) and carries the fixes of E1 and E2 (errata, above). A chip moves from the base layers to
the stepping by taking its metal masks and its views.

At the ports and registers it differs from the base layers in two places only:

- framing_error is set one clk cycle after a misframed beat's transfer at the column port, also for beats 256
  and 257 of a chunk that started while the data store held the previous chunk. In the erratum run on the
  stepping's RTL, the first STATUS read with the error was acknowledged 22.8 ns after the transfer (bound
  32 ns), and a clear requested 8 ns after the transfer cleared it, with framing_error still 0 at 300 ns. The
  base layers, like every part of revision 0x01, set it up to 128 clk cycles after the transfer (RSU interface
  specification, errata).
- The ID register's revision field reads 0x02, where the base layers read 0x01.

Every other behaviour, latency and rule of the base layers holds unchanged, the software rules above included.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Stepping against the base layers
   * - masks that change
     - metal M2 to M7 and vias V1 to V6
   * - masks that stay
     - M1, M8, M9, V7, V8 and every layer of the cells below M1, since every cell, fill included, stands as in
       the base
   * - outline, pins, supply pins, bumps
     - the base's
   * - clock tree, scan chains and their order
     - the base's
   * - constraints
     - the base's (constraints/rsu_compact/)
   * - views
     - its own, in build/rsu_compact_m1/views (make step-views)

Its LEF has the base's outline and the base's 744 pins shape for shape, the M9 supply pins included. The
routing blockages that the LEF draws over the block differ on M3 to M7 where the stepping's new wires run, so the
chip takes the stepping's LEF with its other views. The netlist, SPEF, Liberty and SDC views are the stepping's
own, timed against the base's constraint files, and its clock latencies and boundary arcs come from those
views.

The stepping's views give the base's boundary arcs (make view-arcs, on build/rsu_compact_m1/views of release
1.4) except for these, which move by 0.1 ps at most:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Arc, stepping (base layers)
     - SS
     - TT
     - FF
   * - col_valid and col_last hold after clk
     - 163.0 (162.9) ps
     - 126.2 (126.1) ps
     - 107.0 (107.0) ps
   * - reg_addr, reg_req, reg_wdata, reg_write hold after reg_clk
     - -6.6 (-6.6) ps
     - 3.8 (3.7) ps
     - 7.5 (7.4) ps
   * - clk to col_ready, chal_ready
     - 397.7 to 425.5 (397.7 to 425.4) ps
     - 287.6 to 303.4 (287.6 to 303.3) ps
     - 225.3 to 236.3 (225.3 to 236.3) ps
   * - reg_clk to reg_rdata and reg_ack
     - 173.6 to 196.4 (173.5 to 196.4) ps
     - 121.0 to 134.4 (121.0 to 134.4) ps
     - 90.8 to 100.0 (90.7 to 100.0) ps

Its clock tree is the base's cell for cell and wire for wire, since no clock net is among the changed nets and
the held-wire check found every other net wired as in the base. On its own parasitics (own clock-slew script of
make step-checks) its insertion delay from clk is the base's, 248.1 to 281.8 ps at SS (mean 265.2), 195.4 ps at
TT and 157.5 ps at FF on average, and from reg_clk 65.0, 48.0 and 38.9 ps, within 0.1 ps of the base's.

The stepping's sign-off of release 1.4 (signoff/rsu_compact_m1.toml, on the base layers of commit 9bf251c with
the connection script of commit 93ebfdb) passes with 30 checks: its frozen check found no change to the base
layers, pins, pin order, outline, clock tree or ports, and its worst data slew at SS is the base's 106.5 ps,
within the 110 ps limit. Its worst setup is +98.9 ps at SS and its worst hold +4.6 ps at FF, as in the base.

Its own checks (make step-checks) hold its hold slack at FF to at least 7 ps at every end launched inside the
block and 3 ps at every end launched at an input port, as the base's checks do (RSU specification, metal
stepping); the base reads 9.95 ps inside the block and 4.64 ps at ports. The stepping's run of them passes and reads the same 9.95 and 4.64 ps.
