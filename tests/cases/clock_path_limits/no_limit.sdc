create_clock -name core_clk -period 1176 [get_ports core_clk]
set_max_transition 120 [current_design]
