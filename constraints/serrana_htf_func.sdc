# serrana_htf, functional mode

# clk_core, the serializer's word clock
create_clock -name clk_core -period 7.5 [get_ports clk_core]
set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk_core]

# clk_link, asynchronous to clk_core
create_clock -name clk_link -period 12.5 [get_ports clk_link]
set_clock_uncertainty -setup 0.3 [get_clocks clk_link]
set_clock_uncertainty -hold 0.05 [get_clocks clk_link]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk_link]

# Scan is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/htf_environment.sdc
source /opt/signoff/sdc.tcl

# hit links
set link [at_mean_arrival clk_link]
set link_inputs [get_ports {link*_data* link*_valid}]
set_input_delay {*}$link -max 5.5 $link_inputs
set_input_delay {*}$link -min 0.0 $link_inputs
set_output_delay {*}$link -max 5.5 [get_ports link*_ready]
set_output_delay {*}$link -min 0.0 [get_ports link*_ready]

# candidate port
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 3.4 [get_ports cand_ready]
set_input_delay {*}$core -min 0.0 [get_ports cand_ready]
set_output_delay {*}$core -max 3.0 [get_ports {cand_data* cand_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {cand_data* cand_valid}]

# Scan ports. Chains 0 to 14 run on clk_core and chain 15 on clk_link, and
# they get the candidate port's budget.
set core_scan_in [get_ports {
  scan_en test_mode
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
  scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
}]
set core_scan_out [get_ports {
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
  scan_out[10] scan_out[11] scan_out[12] scan_out[13]
  scan_out[14]
}]
set_input_delay {*}$core -max 3.0 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 3.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$link -max 3.0 [get_ports {scan_in[15]}]
set_input_delay {*}$link -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$link -max 3.0 [get_ports {scan_out[15]}]
set_output_delay {*}$link -min 0.0 [get_ports {scan_out[15]}]

# Crossings. Each is bounded by one core period, the shorter of the two, so
# that a Gray pointer changes by at most one step within a sampling window,
# and its hold check is removed because the clocks have no fixed phase.

# The resets are asynchronous and reach only their synchronizers here. A
# zero input delay gives their paths a start, and the bound below limits them.
set_input_delay {*}$core 0.0 [get_ports rst_core_n]
set_input_delay {*}$link 0.0 [get_ports rst_link_n]
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_core_n rst_link_n}]
# Reset synchronizers take the reset at any phase.
set_false_path -hold -from [get_ports {rst_core_n rst_link_n}]

# FIFO write pointers in Gray code, link to core
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_link] -to [get_pins g_link*.u_link_rx.g_write_sync*.u_sync.stage1_reg/D]
# The synchronizer resolves any phase of the write pointer.
set_false_path -hold -from [get_clocks clk_link] -to [get_pins g_link*.u_link_rx.g_write_sync*.u_sync.stage1_reg/D]

# FIFO words, read only once the synchronized write pointer has passed them
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_link] -to [get_pins g_link*.u_link_rx.word*_reg/D]
# A word is held for at least two core cycles before the core reads it.
set_false_path -hold -from [get_clocks clk_link] -to [get_pins g_link*.u_link_rx.word*_reg/D]

# FIFO read pointers in Gray code, core to link
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins g_link*.u_link_rx.g_read_sync*.u_sync.stage1_reg/D]
# The synchronizer resolves any phase of the read pointer.
set_false_path -hold -from [get_clocks clk_core] -to [get_pins g_link*.u_link_rx.g_read_sync*.u_sync.stage1_reg/D]

# Acknowledgement of a link reset, core to link
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins g_link*.u_link_rx.u_acknowledge_sync.stage1_reg/D]
# The acknowledgement is a level that the synchronizer takes at any phase.
set_false_path -hold -from [get_clocks clk_core] -to [get_pins g_link*.u_link_rx.u_acknowledge_sync.stage1_reg/D]
