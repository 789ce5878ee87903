# UNCERTAINTY
set_clock_uncertainty -setup 30 [all_clocks]
# The grade is signed off at the chip's current hold rule, 10 ps in place of 5.
set_clock_uncertainty -hold 10 [all_clocks]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so their own delays carry 10% in place of 5%.
foreach macro {fakeram_256x128 fakeram7_64x256} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# TRANSITION
# The grade's data transition limit is the chip's current 110 ps in place of 150.
set_max_transition 110 [current_design]
set_max_transition -clock_path 100 [all_clocks]
