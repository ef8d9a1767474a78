source constraints/hibbing_amo_eco_func.sdc

# scan controls
# The layout leaves scan_en and test_mode free, so that shift paths get hold
# repair. Both change only at the 10 ns shift rate, which the shift mode times.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
# scan_en and test_mode settle within a shift cycle, not a functional one
set_false_path -setup -from [get_ports {scan_en test_mode}]
