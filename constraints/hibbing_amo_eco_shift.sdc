# Times in ps, capacitances in fF.

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# Sign-off takes the slices' timing views as typical-only, so their arcs carry
# 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_cells u_slice*]
set_timing_derate -cell_delay -late 1.10 [get_cells u_slice*]

# shift
# scan_en and test_mode are held high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
# test_mode bypasses the reset synchronizers while shifting
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_max_transition 80 [current_design]
set_max_transition -clock_path 60 [all_clocks]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# core_clk chains and every functional port of core_clk
set core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] fab*_req_valid fab*_req_op* fab*_req_size* fab*_req_wide fab*_req_addr* fab*_req_tag* fab*_req_data* fab*_rsp_ready mem*_rd_credit* mem*_ret_valid mem*_ret_id* mem*_ret_data* mem*_wr_credit*}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] fab*_req_ready fab*_rsp_valid fab*_rsp_tag* fab*_rsp_status* fab*_rsp_data* mem*_rd_valid mem*_rd_addr* mem*_rd_id* mem*_wr_valid mem*_wr_addr* mem*_wr_data* mem*_wr_mask*}]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# chain 8 and the register port
set reg_inputs [get_ports {scan_in[8] csr_req csr_write csr_addr* csr_wdata*}]
set reg_outputs [get_ports {scan_out[8] csr_ack csr_rdata* csr_error}]
set_input_delay {*}$reg_outside -max 3000 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 3000 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# resets
# The raw resets are asynchronous, so each is bounded by one core_clk period.
set_max_delay 1176 -from [get_ports {core_rst_n reg_rst_n}]
# no hold check on an asynchronous reset input
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# crossings
# No chain mixes the clocks, and the functional crossings pass two-stage
# synchronizers, so their delay is bounded as in the functional mode.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# no hold check between unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
# no hold check between unrelated clocks
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
