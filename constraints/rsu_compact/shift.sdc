# The compact derivative takes A0's shift constraints with the chip's current rules: the hold
# uncertainty from 5 to 10 ps and the data transition limit from 150 to 110 ps. Both are set
# after A0's file so that they replace its values.
source [file join [file dirname [info script]] .. shift.sdc]

set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 110 [current_design]
