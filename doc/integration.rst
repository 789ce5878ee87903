RSU integration notes
=====================

The RSU is a flat hard block in ASAP7, with about 50,000 cells and twelve SRAM macros, and the accelerator
carries 16 copies. Each copy takes its columns from one HBM3E pseudo-channel on its west edge, and exchanges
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
  at least 32 ns, with both clocks already running. Shorter pulses are not supported, because a short joint
  reset can leave a stale register request that disables the core.
- The block leaves a core reset 2 to 5 ns after rst_core_n rises, and a register reset 8 to 20 ns after
  rst_reg_n rises.
- A core reset discards the chunks that have not ended, including columns of the next chunk already absorbed.
  The chip must then restart the column sender at beat 0 of the oldest chunk without a final beat, restart the
  transcript at that chunk's r_0, and drop the result beats of unfinished chunks that it has already taken.
- A register reset alone leaves the core's traffic and state as they were.

Software rules
--------------

- Rewrite CONTROL after any core reset. A core reset sets enable to 1, and a CONTROL write that overlaps the
  reset may be lost even if acknowledged. Because enable is 1 from the reset on, a new chunk can start before
  the rewrite, so a chip that must keep the block stopped across a core reset holds off the column sender and
  the transcript until CONTROL has been rewritten.
- To stop the block, write enable = 0 and read STATUS until busy is 0. A chunk that has started always runs to
  its final beat, so its challenges must still be supplied. Reads within 24 ns of the write's acknowledge can
  show stale values.
- To clear a framing error and keep running, write 0x3 to CONTROL. Each CONTROL write also sets enable from
  bit 0.
- After a register reset, repeat any access whose acknowledge was not seen. Writes are idempotent, so a repeat
  is harmless.
- CHUNKS counts final beats since the last core reset in 16 bits and wraps.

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
     - chal_* in the north part, res_* in the south part
     - 389
   * - north
     - M5, M7
     - clk near the middle, reg_clk, rst_core_n, rst_reg_n, reg_*, scan_en, scan_in[7:0], scan_out[7:0]
     - 94

The exact positions are in the LEF view. Inputs are timed with a BUFx4_ASAP7_75t_R driver and outputs with a
5 fF load. A longer wire outside the block must be buffered by the chip.

Power feed
----------

- The block uses M1 to M7 for signals. M8 and M9 carry only its supply mesh, and the chip routes no signal over
  the block.
- The block is fed from the chip's bumps over it, 16 um pads on a 50 um grid for each rail, with VDD and VSS
  offset by half a pitch (25 um). The block's M9 straps lie under the pad columns, so the grid's offset against
  the block origin must be fixed by the chip floorplan before the block's power grid is frozen.
- Static IR drop within the block is at most 3% per rail, counted from the bump to the cell rail. Drop in the
  package and bumps is the chip's share and is outside that figure.
- The block draws about 100 mW at the workload's activity, of which 72 mW is the twelve SRAMs taken at 6 mW
  each. These are estimates, because the SRAM views are typical-only.

Hand-off views
--------------

The Makefile builds these views from the routed database of each revision:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - full layout, with the macros merged
   * - LEF
     - outline, pins and their layers, routing blockages on M1 to M9, supply pins on M9
   * - Liberty
     - port timing at SS (0.63 V, 100 C) and FF, for func and shift
   * - netlist
     - Verilog after scan insertion, with the 8 chains stitched
   * - SPEF
     - parasitics at each sign-off corner
   * - SDC
     - the block's func and shift constraints

Timing in the views that passes through the SRAM macros rests on typical-only models derated by 10%, and is an
estimate. B0 keeps the outline, macros, pins and clock tree of A0, and the A0 LEF also serves for B0.
