# THREADS
# Every stage of the derivative runs on 4 threads, so that it lays out beside A0 and the grade.
set thread_count 4

# REPAIR AFTER THE TREE
# Hold is repaired to 2 ps past the constraints' 10 ps uncertainty, and the tool layer asks
# the repair to pad no end that meets that margin, as in the 1.2 GHz grade.
set hold_margin 2

# The hold delay cells are opened to hold repair alone, as in the grade: one gives the delay
# of several buffers, and the channels at the SRAM pins are narrower here than in A0.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# HOLD MEND ON ROUTES
# 12 ps by the router's estimate at ends launched inside the block, in two rounds, which keeps
# the metal stepping its 7 ps there: with one round at 10 ps or 12 ps sign-off read 6.98 ps at
# an SRAM data pin of release 1.3's base, which its one mend cell had not lifted far enough
# (tools/compact.mk runs the second round). Ends whose hold path starts at an input port keep
# 8 ps by the mend's reading, which takes the ports' reference arrival before the parasitics and
# reads those ends 3 to 5 ps better than sign-off: at 3 ps, three col_data ends of the first base
# of release 1.4 missed by up to 0.44 ps in sign-off. The column inputs have about 100 ps of
# setup here, so their ends can take a mend cell.
set hold_mend_margin 8               ;# ps, ends whose hold path starts at an input port
set hold_mend_register_margin 12     ;# ps, ends launched inside the block
set hold_mend_paths 20               ;# paths from different start pins read at each end
set hold_mend_cell BUFx2_ASAP7_75t_R
set hold_mend_setup_room 50          ;# ps of setup that an end must have to take the cell

# PORT HOLD TRIM
# After the mend, flow/port_hold_trim.tcl reads the port ends as sign-off does and slows cells
# on any path still under this margin by a threshold flavour. Its own extraction reads such
# ends up to about 3 ps apart from sign-off's, and 5 ps keeps the stepping its 3 ps at ports.
set port_hold_trim_margin 5          ;# ps, ends whose hold path starts at an input port
set port_hold_trim_rounds 4          ;# flavour steps at most on one path
