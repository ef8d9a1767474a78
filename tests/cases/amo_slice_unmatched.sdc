source constraints/amo_slice_flow.sdc

# names a port that the slice does not have
set_input_delay -clock core_clk -max 470 [get_ports req_parity]
