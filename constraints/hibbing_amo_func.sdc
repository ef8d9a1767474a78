# Times in ps, capacitances in fF.

# clocks
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# Sign-off takes the slices' timing views as typical-only, so their arcs carry
# 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_cells u_slice*]
set_timing_derate -cell_delay -late 1.10 [get_cells u_slice*]

# test controls
# Functional operation holds scan_en and test_mode low.
set_case_analysis 0 [get_ports scan_en]
# test_mode low keeps the reset synchronizers in the reset path
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_max_transition 120 [current_design]
set_max_transition -clock_path 60 [all_clocks]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# fabric ports
set fabric_inputs [get_ports {fab*_req_valid fab*_req_op* fab*_req_size* fab*_req_wide fab*_req_addr* fab*_req_tag* fab*_req_data* fab*_rsp_ready}]
set fabric_outputs [get_ports {fab*_req_ready fab*_rsp_valid fab*_rsp_tag* fab*_rsp_status* fab*_rsp_data*}]
set_input_delay {*}$core_outside -max 530 $fabric_inputs
set_input_delay {*}$core_outside -min 0 $fabric_inputs
set_output_delay {*}$core_outside -max 530 $fabric_outputs
set_output_delay {*}$core_outside -min 0 $fabric_outputs

# memory ports
set memory_inputs [get_ports {mem*_rd_credit* mem*_ret_valid mem*_ret_id* mem*_ret_data* mem*_wr_credit*}]
set memory_outputs [get_ports {mem*_rd_valid mem*_rd_addr* mem*_rd_id* mem*_wr_valid mem*_wr_addr* mem*_wr_data* mem*_wr_mask*}]
set_input_delay {*}$core_outside -max 410 $memory_inputs
set_input_delay {*}$core_outside -min 0 $memory_inputs
set_output_delay {*}$core_outside -max 410 $memory_outputs
set_output_delay {*}$core_outside -min 0 $memory_outputs

# register port
set csr_inputs [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set csr_outputs [get_ports {csr_ack csr_rdata* csr_error}]
set_input_delay {*}$reg_outside -max 2500 $csr_inputs
set_input_delay {*}$reg_outside -min 0 $csr_inputs
set_output_delay {*}$reg_outside -max 2500 $csr_outputs
set_output_delay {*}$reg_outside -min 0 $csr_outputs

# test ports
set test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16]}]
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16]}]
set_input_delay {*}$core_outside -max 353 $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max 353 $test_outputs
set_output_delay {*}$core_outside -min 0 $test_outputs
set_input_delay {*}$reg_outside -max 1500 [get_ports {scan_in[8]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$reg_outside -max 1500 [get_ports {scan_out[8]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[8]}]

# resets
# The raw resets are asynchronous and enter only their synchronizers, or the
# test_mode bypass behind them, so each is bounded by one core_clk period.
set_max_delay 1176 -from [get_ports {core_rst_n reg_rst_n}]
# no hold check on an asynchronous reset input
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# crossings
# Every signal between core_clk and reg_clk passes a two-stage synchronizer
# or is held stable under a handshake, so its delay is bounded by one core_clk
# period regardless of the tree.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# no hold check between unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
# no hold check between unrelated clocks
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
