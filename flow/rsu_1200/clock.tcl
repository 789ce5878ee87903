# REPAIR AFTER THE TREE
# Hold is repaired to 2 ps past the constraints' 10 ps uncertainty, and the tool layer asks
# the repair to pad no end that meets that margin. The router's estimate of hold at FF came
# within 0.4 ps of sign-off's on A0, so 2 ps covers the difference.
set hold_margin 2

# The platform bars its xp cells, the hold delay cells among them, for pin access. They are
# opened to hold repair alone, because one gives the delay of several buffers and the 10 ps
# rule otherwise adds about 3,000 buffers to A0's, in the channels at the SRAM pins.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# HOLD MEND ON ROUTES
# The repair before routing left scan hops a few ps short of hold once routed. Ends under
# 10 ps on the routed wires each get one buffer where their setup can take it. The router's
# estimate of hold on routes reads scan hops 2 to 3 ps more hopefully than sign-off, so 10 ps
# here left +7.1 ps at FF in sign-off (3 ps left +0.7 ps, 8 ps +5.4 ps). The block keeps that
# room because timing of the whole chip, with the block's netlist and parasitics in it, can
# read hold inside a block 4 to 6 ps worse than the block's own run. A delay cell in the
# buffer's place drove two of the new nets past 110 ps.
set hold_mend_margin 10              ;# ps
set hold_mend_cell BUFx2_ASAP7_75t_R
set hold_mend_setup_room 50          ;# ps of setup that an end must have to take the cell
