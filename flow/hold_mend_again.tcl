# The mend puts one cell at each short end, which leaves some SRAM data pins under the margin
# once routed, so a layout that needs them lifted mends once more on the first mend's routes.
set hold_mend_from hold_mend
set hold_mend_to hold_mend_again
source flow/hold_mend.tcl
