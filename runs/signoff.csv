name,figure,value
amo_slice,bench_cycles,4601
amo_slice,bench_slice_accepts_per_cycle,1
amo_slice,bench_staged_latency_cycles,7
amo_slice,cell_area_um2,7257.92
amo_slice,core_area_um2,11821
amo_slice,die_area_um2,15836.3
amo_slice,excepted_endpoints,0
amo_slice,exceptions,4
amo_slice,hold_slack_ns,0.008435
amo_slice,period_ns,1.176
amo_slice,power_mw,63.4238
amo_slice,setup_slack_ns,0.038018
amo_slice,synth_cells,32987
amo_slice,timed_endpoints,44096
amo_slice,wire_length_um,383443
amo_slice_eco,bench_cycles,4601
amo_slice_eco,bench_slice_accepts_per_cycle,1
amo_slice_eco,bench_staged_latency_cycles,7
amo_slice_eco,cell_area_um2,7318.64
amo_slice_eco,core_area_um2,11821
amo_slice_eco,die_area_um2,15836.3
amo_slice_eco,excepted_endpoints,0
amo_slice_eco,exceptions,4
amo_slice_eco,hold_slack_ns,0.008471
amo_slice_eco,period_ns,1.176
amo_slice_eco,power_mw,63.5353
amo_slice_eco,setup_slack_ns,0.037922
amo_slice_eco,synth_cells,32987
amo_slice_eco,timed_endpoints,44096
amo_slice_eco,wire_length_um,384142
