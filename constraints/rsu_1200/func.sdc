# CLOCKS
# The grade runs the core at 1.2 GHz, one 256-bit beat every 833 ps of a 9.6 Gb/s pseudo-channel.
create_clock -name clk -period 833 [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]

# propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# In functional mode the scan flops take D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

set here [file dirname [info script]]
source [file join $here electrical.sdc]

# PORT BUDGETS
# The budgets outside the block are wire and logic delays, so they stay in ps as at 1.0 GHz.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# column ingress, west edge
set column_in [get_ports {col_valid col_last col_data[*]}]
set_input_delay {*}$core -max 550 $column_in
set_input_delay {*}$core -min 0 $column_in
set_output_delay {*}$core -max 550 [get_ports col_ready]
set_output_delay {*}$core -min 0 [get_ports col_ready]

# challenge, east edge
set challenge_in [get_ports {chal_valid chal_data[*]}]
set_input_delay {*}$core -max 400 $challenge_in
set_input_delay {*}$core -min 0 $challenge_in
set_output_delay {*}$core -max 450 [get_ports chal_ready]
set_output_delay {*}$core -min 0 [get_ports chal_ready]

# result, east edge
set_input_delay {*}$core -max 400 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set result_out [get_ports {res_valid res_last res_data[*]}]
set_output_delay {*}$core -max 450 $result_out
set_output_delay {*}$core -min 0 $result_out

# register port, north edge
set register_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register -max 1600 $register_in
set_input_delay {*}$register -min 0 $register_in
set_output_delay {*}$register -max 1600 $register_out
set_output_delay {*}$register -min 0 $register_out

# scan inputs, north edge (chain 7 holds the reg_clk flops)
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max 1600 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_input_delay {*}$register -max 1600 [get_ports {scan_in[7]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[7]}]

# ASYNCHRONOUS PATHS
source [file join $here crossings.sdc]

# SCAN
# scan_in reaches only the SI pins of the first flop of each chain, which scan_en = 0 deselects,
# so no functional path starts there. The timer still checks SI against the clock, so the cut is explicit.
set_false_path -from [get_ports {scan_in[*]}]
