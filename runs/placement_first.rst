First placement
===============

The netlist at N = 32 (71,979 cells, 15,161 flops) was taken through floorplan, grid, scan swap,
global placement, scan stitch, repair and detailed placement (commit 560cf89, 4 threads, about 45 s).

Floorplan
---------

The core is sized in the flow from the synthesized area plus the swap difference (15,161 flops at
0.0729 um2) so that utilization after the swap is 56.02%. Core 257.364 x 205.740 um, die
262.764 x 210.060 um, 1.25:1.

Findings and fixes
------------------

- The early IR analysis first read 4.9% per rail. The drop sat on the M1 rails between M5 straps, so
  the M5 pitch went from 5.4 to 2.7 um. It then read 2.67% (VDD) and 2.66% (VSS) against 3%, at the
  typical corner with default activity and each SRAM at 6 mW. This figure rests on the typical-only
  SRAM views and is an estimate.
- The challenge port's control flops were placed 157 um from their pins and missed setup by 64 ps.
  The skid-buffer registers of the column, challenge and result ports are now held in 10.8 um strips
  along their edges.
- The scan swap dropped each flop's group membership, so the port strips did nothing at first. The
  swap now keeps it.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - standard cells (taps aside)
     - 92,660, 13,699 um2, SLVT 2.5%
   * - setup at SS, ideal clocks, OCV and uncertainty in
     - WNS +6.5 ps, TNS 0
   * - hold at FF, ideal clocks
     - -6.4 ps (SRAM data inputs, reg_addr), left for the clock-tree stage
   * - scan chains
     - 7 x 2,220 or 2,221 clk flops, 1 x 123 reg_clk flops

Worst setup paths were ``u_sumcheck.slot[0]`` into the sumcheck multiplier (+6.5 ps),
``chal_valid`` into the challenge skid's ready (+11.2 ps) and the result port's drain pair into the
expander (+15.4 ps). Global placement put the sumcheck south of the transpose group rather than by
the east pins. Not run at this stage: clock tree, routing and every sign-off check after the early one.
