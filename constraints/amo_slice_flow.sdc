source constraints/amo_slice_func.sdc

# scan controls left free in the flow so that shift paths get hold repair, the sign-off modes hold them
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
