# times in ps, loads in fF

# core clock at the shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
set_max_transition 80 [current_design]
set_max_transition -clock_path 60 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the macro has only a typical view, so it carries twice the cells' derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# scan shift, with every clock gate held open by scan_en
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# boundary drive and load
set fabric_in [get_ports {req_valid req_op* req_size* req_wide req_addr* req_tag* req_pchan* req_data* rsp_ready*}]
set fabric_out [get_ports {req_ready rsp_valid rsp_tag* rsp_status* rsp_data*}]
set memory_in [get_ports {rd_credit* ret_valid ret_id* ret_data* wr_credit*}]
set memory_out [get_ports {rd_valid rd_addr* rd_id* wr_valid wr_addr* wr_data* wr_mask*}]
set control_in [get_ports {rst_n scan_en test_mode scan_in*}]
set control_out [get_ports {slice_idle err_event scan_out*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [concat [get_ports core_clk] $fabric_in $memory_in $control_in]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# every port at 30% of the shift period
set_input_delay {*}$outside -max 3000 [concat $fabric_in $memory_in $control_in]
set_input_delay {*}$outside -min 0 [concat $fabric_in $memory_in $control_in]
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
