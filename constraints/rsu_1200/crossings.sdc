# REGISTER PORT CROSSINGS
# reg_clk and clk are asynchronous. Every path between them goes through a synchronizer or
# is held data qualified by one, so it is bounded to one core period, 833 ps in the grade, and its hold check is cut.
set_max_delay 833 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# RESETS
# Both reset pins are asynchronous and reach only the first stage of their own reset synchronizer.
# The input delay of 0 only starts the paths that the bound limits, and hold has no meaning for
# an asynchronous pin.
set_input_delay 0 -clock clk [get_ports rst_core_n]
set_input_delay 0 -clock reg_clk [get_ports rst_reg_n]
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
