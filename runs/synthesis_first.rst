First synthesis and the choice of N
===================================

The first synthesis took the whole RTL at the planned N = 64 through the synthesis script with the
SS libraries and ``constraints/func.sdc``. It gave 76,936 cells and 15,642 registers, about 11,400 um2
of standard cells. The plan had estimated 61,600 cells and 13,800 flops.

The worst path before any repair was -151 ps, from ``col_valid`` (550 ps input budget) into the data
enables of the 257-bit ingress skid buffer::

    Endpoint u_packer.u_ingress.out_data[52]$_DFFE_PP_/D, slack -151.3365
    Startpoint col_valid, rising edge of clk
      982.6692 ^     93    88.6638   139.8216  _106311_/A -> Y (BUFx10_ASAP7_75t_R)

The skid buffer loaded its output and skid registers only when a beat was accepted, so the late input
fanned out to every data enable. We changed it to load the output register whenever it is free and the
skid register whenever it is empty. Valid flags still decide what is used, so behaviour is unchanged,
and the input now reaches one flop. A trial on the packer alone moved that path from -140 ps to +136 ps.

Size trials
-----------

The package's N was then synthesized at all three sizes (commit 7ebec6b, 4 threads).

.. list-table::
   :header-rows: 1

   * - N
     - Cells
     - Without buffers and ties
     - Flops
     - Standard-cell area (um2)
   * - 32
     - 71,967
     - 71,383
     - 15,161
     - 11,097
   * - 64
     - 77,339
     - 76,692
     - 15,663
     - 11,780
   * - 128
     - 89,344
     - 88,738
     - 16,681
     - 13,327

A multiplier costs 168 to 188 cells with its operand flops. Every size is far above 50,000, so the
plan's rule gives N = 32, the nearest. We set N = 32 and corrected the planned size to the measured
count instead of cutting logic. About 14,700 of the cells are inverters, 8,300 of them right after a
flop, because the kit's plain flop with a scan twin has only a QN output.

At N = 32 the worst register path before wires is +100 ps in the sumcheck multiplier, and the
netlist is proved equal to the RTL.

Not checked here: timing with wires, hold, and the SLVT share, which is barred in synthesis and
measured after layout repair.
