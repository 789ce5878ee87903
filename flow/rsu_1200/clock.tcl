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
# The repair before routing left scan hops a few ps short of hold once routed. Each end short
# of its margin on the routed wires gets one buffer where its setup can take it. An end
# launched inside the block has a margin of 10 ps: the router's estimate reads scan hops 2 to
# 3 ps more hopefully than sign-off, and the block keeps room for timing of the whole chip
# with its netlist and parasitics, which can read hold inside a block several ps worse than
# the block's own run. An end whose hold path starts at an input port keeps 3 ps: the port's
# minimum input delay decides its hold, and a buffer there spends the column inputs' setup.
# A delay cell in the buffer's place drove two of the new nets past 110 ps.
set hold_mend_margin 3               ;# ps, ends whose hold path starts at an input port
set hold_mend_register_margin 10     ;# ps, ends launched inside the block
set hold_mend_paths 20               ;# paths from different start pins read at each end
set hold_mend_cell BUFx2_ASAP7_75t_R
set hold_mend_setup_room 50          ;# ps of setup that an end must have to take the cell

# PORT HOLD TRIM
# The mend reads the column inputs' ends a few ps better at FF than sign-off does, since it
# takes the ports' reference arrival before the parasitics, and five skid ends and one
# output-register end of the mended layout missed by up to 2.1 ps in sign-off.
# flow/port_hold_trim.tcl reads the fast corner as sign-off does and slows cells on those
# paths by a threshold flavour until each end has this margin in its own extraction, which
# read the worst end 0.6 ps better than sign-off's.
set port_hold_trim_margin 2          ;# ps, ends whose hold path starts at an input port
set port_hold_trim_rounds 4          ;# flavour steps at most on one path
