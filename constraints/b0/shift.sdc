# B0 stepping: A0's shift constraints with two rules tightened, the hold uncertainty from
# 5 to 10 ps and the data transition limit from 150 to 110 ps. Both are set after A0's
# file so that they replace its values. The clock-path limit of 100 ps stays as A0 sets it.
source [file join [file dirname [info script]] .. shift.sdc]

set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 110 [current_design]
