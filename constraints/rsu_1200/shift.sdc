# CLOCKS
# The tester's 100 MHz clock drives both clock pins.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# In shift mode every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

set here [file dirname [info script]]
source [file join $here electrical.sdc]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# core ports and chains 0 to 6
set core_in [get_ports {col_valid col_last col_data[*] chal_valid chal_data[*] res_ready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_out [get_ports {col_ready chal_ready res_valid res_last res_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 1600 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 1600 $core_out
set_output_delay {*}$core -min 0 $core_out

# register port and chain 7
set register_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[7]}]
set register_out [get_ports {reg_ack reg_rdata[*] scan_out[7]}]
set_input_delay {*}$register -max 1600 $register_in
set_input_delay {*}$register -min 0 $register_in
set_output_delay {*}$register -max 1600 $register_out
set_output_delay {*}$register -min 0 $register_out

# scan_en also reaches the register domain's flops and clock gate.
set_input_delay {*}$register -max 1600 -add_delay [get_ports scan_en]
set_input_delay {*}$register -min 0 -add_delay [get_ports scan_en]

# ASYNCHRONOUS PATHS
source [file join $here crossings.sdc]
