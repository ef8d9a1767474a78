name,figure,value
amo_slice,bench_cycles,5082
amo_slice,bench_slice_accepts_per_cycle,0.959
amo_slice,bench_staged_latency_cycles,27
amo_slice,cell_area_um2,7271.54
amo_slice,core_area_um2,11852
amo_slice,die_area_um2,15867.9
amo_slice,excepted_endpoints,0
amo_slice,exceptions,4
amo_slice,hold_slack_ns,0.007072
amo_slice,period_ns,1.176
amo_slice,power_mw,63.7125
amo_slice,setup_slack_ns,0.066495
amo_slice,synth_cells,33233
amo_slice,timed_endpoints,44272
amo_slice,wire_length_um,387577
amo_slice_eco,bench_cycles,5082
amo_slice_eco,bench_slice_accepts_per_cycle,0.959
amo_slice_eco,bench_staged_latency_cycles,27
amo_slice_eco,cell_area_um2,7353.04
amo_slice_eco,core_area_um2,11852
amo_slice_eco,die_area_um2,15867.9
amo_slice_eco,excepted_endpoints,0
amo_slice_eco,exceptions,4
amo_slice_eco,hold_slack_ns,0.007216
amo_slice_eco,period_ns,1.176
amo_slice_eco,power_mw,63.8331
amo_slice_eco,setup_slack_ns,0.067177
amo_slice_eco,synth_cells,33233
amo_slice_eco,timed_endpoints,44272
amo_slice_eco,wire_length_um,388817
hibbing_amo,bench_cycles,3467
hibbing_amo,bench_fabric_atomics_per_cycle,2
hibbing_amo,cell_area_um2,17528.1
hibbing_amo,core_area_um2,273698
hibbing_amo,die_area_um2,274264
hibbing_amo,excepted_endpoints,930
hibbing_amo,exceptions,16
hibbing_amo,hold_slack_ns,0.011251
hibbing_amo,max_delays_ns,1.176
hibbing_amo,period_ns,1.176
hibbing_amo,power_mw,574.001
hibbing_amo,setup_slack_ns,0.025054
hibbing_amo,synth_cells,34482
hibbing_amo,timed_endpoints,73126
hibbing_amo,wire_length_um,3.17735e+06
hibbing_amo_eco,bench_cycles,3467
hibbing_amo_eco,bench_fabric_atomics_per_cycle,2
hibbing_amo_eco,cell_area_um2,17868.3
hibbing_amo_eco,core_area_um2,273698
hibbing_amo_eco,die_area_um2,274264
hibbing_amo_eco,excepted_endpoints,930
hibbing_amo_eco,exceptions,16
hibbing_amo_eco,hold_slack_ns,0.009823
hibbing_amo_eco,max_delays_ns,1.176
hibbing_amo_eco,period_ns,1.176
hibbing_amo_eco,power_mw,575.578
hibbing_amo_eco,setup_slack_ns,0.014243
hibbing_amo_eco,synth_cells,34482
hibbing_amo_eco,timed_endpoints,73126
hibbing_amo_eco,wire_length_um,3.21006e+06
