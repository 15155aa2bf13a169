name,figure,value
umq,bench_appends_per_cycle,1
umq,bench_cycles,4893
umq,bench_first_row_hit_cycles,8
umq,bench_row_step_cycles,1
umq,bench_scan_entries_per_cycle,8
umq,cell_area_um2,13564.2
umq,core_area_um2,32658.1
umq,die_area_um2,34244.7
umq,excepted_endpoints,348
umq,exceptions,8
umq,hold_slack_ns,0.006694
umq,max_delays_ns,1.111
umq,period_ns,1.111
umq,power_mw,38.6319
umq,scan_gentries_per_s,7.20072
umq,setup_slack_ns,0.004338
umq,synth_cells,97843
umq,timed_endpoints,53474
umq,wire_length_um,817591
umq_eco,bench_appends_per_cycle,1
umq_eco,bench_cycles,4893
umq_eco,bench_first_row_hit_cycles,8
umq_eco,bench_row_step_cycles,1
umq_eco,bench_scan_entries_per_cycle,8
umq_eco,cell_area_um2,13617.9
umq_eco,core_area_um2,32658.1
umq_eco,die_area_um2,34244.7
umq_eco,eco_changed_cells,483
umq_eco,excepted_endpoints,348
umq_eco,exceptions,8
umq_eco,hold_slack_ns,0.007404
umq_eco,max_delays_ns,1.111
umq_eco,period_ns,1.111
umq_eco,power_mw,38.7764
umq_eco,scan_gentries_per_s,7.20072
umq_eco,setup_slack_ns,0.004248
umq_eco,synth_cells,97843
umq_eco,timed_endpoints,53474
umq_eco,wire_length_um,834825
