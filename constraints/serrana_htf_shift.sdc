# serrana_htf, scan shift mode

# clk_core from the tester at 25 MHz
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk_core]

# clk_link from the tester at 25 MHz, on its own port
create_clock -name clk_link -period 40.0 [get_ports clk_link]
set_clock_uncertainty -setup 0.3 [get_clocks clk_link]
set_clock_uncertainty -hold 0.05 [get_clocks clk_link]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk_link]

# Shift holds scan_en and test_mode high for the whole mode.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
# The resets stay released while the chains shift.
set_case_analysis 1 [get_ports {rst_core_n rst_link_n}]

source constraints/htf_environment.sdc
source /opt/signoff/sdc.tcl

# Every port gets 60% of the shift period outside, as the tile does.

# hit links
set link [at_mean_arrival clk_link]
set link_inputs [get_ports {link*_data* link*_valid}]
set_input_delay {*}$link -max 24.0 $link_inputs
set_input_delay {*}$link -min 0.0 $link_inputs
set_output_delay {*}$link -max 24.0 [get_ports link*_ready]
set_output_delay {*}$link -min 0.0 [get_ports link*_ready]

# candidate port
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 24.0 [get_ports cand_ready]
set_input_delay {*}$core -min 0.0 [get_ports cand_ready]
set_output_delay {*}$core -max 24.0 [get_ports {cand_data* cand_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {cand_data* cand_valid}]

# Scan ports. Chains 0 to 14 run on clk_core and chain 15 on clk_link.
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
set_input_delay {*}$core -max 24.0 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 24.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$link -max 24.0 [get_ports {scan_in[15]}]
set_input_delay {*}$link -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$link -max 24.0 [get_ports {scan_out[15]}]
set_output_delay {*}$link -min 0.0 [get_ports {scan_out[15]}]

# Crossings. The functional paths between the clocks still reach the flops'
# D pins while they shift. Each is bounded by one shift period, and its hold
# check is removed because the two tester clocks have no fixed phase.

# FIFO write pointers in Gray code, link to core
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_link] -to [get_pins g_link*.u_link_rx.g_write_sync*.u_sync.stage1_reg/D]
# The synchronizer resolves any phase of the write pointer.
set_false_path -hold -from [get_clocks clk_link] -to [get_pins g_link*.u_link_rx.g_write_sync*.u_sync.stage1_reg/D]

# FIFO words, read only under a synchronized pointer
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_link] -to [get_pins g_link*.u_link_rx.word*_reg/D]
# The tester clocks have no fixed phase.
set_false_path -hold -from [get_clocks clk_link] -to [get_pins g_link*.u_link_rx.word*_reg/D]

# FIFO read pointers in Gray code, core to link
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins g_link*.u_link_rx.g_read_sync*.u_sync.stage1_reg/D]
# The synchronizer resolves any phase of the read pointer.
set_false_path -hold -from [get_clocks clk_core] -to [get_pins g_link*.u_link_rx.g_read_sync*.u_sync.stage1_reg/D]

# Acknowledgement of a link reset, core to link
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins g_link*.u_link_rx.u_acknowledge_sync.stage1_reg/D]
# The acknowledgement is a level that the synchronizer takes at any phase.
set_false_path -hold -from [get_clocks clk_core] -to [get_pins g_link*.u_link_rx.u_acknowledge_sync.stage1_reg/D]
