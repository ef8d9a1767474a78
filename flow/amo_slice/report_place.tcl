source [file dirname [info script]]/timing_setup.tcl
estimate_parasitics -placement

report_checks -corner slow -path_delay max -group_path_count 10 -format end
report_checks -corner slow -path_delay max -fields {fanout cap slew} -digits 1
report_checks -corner fast -path_delay min -group_path_count 5 -format end
report_design_area

# summary after the reports, which settle the timing graph
foreach corner {slow fast} {
    puts [format "corner %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
