name,figure,value
sgu_slice-833,bench_elements_per_cycle,8
sgu_slice-833,bench_slot_read_cycles,5
sgu_slice-833,cell_area_um2,3067.44
sgu_slice-833,core_area_um2,7791.55
sgu_slice-833,die_area_um2,8185.33
sgu_slice-833,excepted_endpoints,428
sgu_slice-833,exceptions,4
sgu_slice-833,hold_slack_ns,0.00745
sgu_slice-833,multicycles,3
sgu_slice-833,period_ns,0.833
sgu_slice-833,power_mw,52.8076
sgu_slice-833,setup_slack_ns,0.037204
sgu_slice-833,synth_cells,13832
sgu_slice-833,timed_endpoints,20560
sgu_slice-833,wire_length_um,136444
sgu_slice-909,bench_elements_per_cycle,8
sgu_slice-909,bench_slot_read_cycles,5
sgu_slice-909,cell_area_um2,3067.44
sgu_slice-909,core_area_um2,7791.55
sgu_slice-909,die_area_um2,8185.33
sgu_slice-909,excepted_endpoints,428
sgu_slice-909,exceptions,4
sgu_slice-909,hold_slack_ns,0.00745
sgu_slice-909,multicycles,3
sgu_slice-909,period_ns,0.909
sgu_slice-909,power_mw,49.5038
sgu_slice-909,setup_slack_ns,0.104606
sgu_slice-909,synth_cells,13832
sgu_slice-909,timed_endpoints,20560
sgu_slice-909,wire_length_um,136444
sgu_top-833,bench_elements_per_cycle,8
sgu_top-833,bench_slot_read_cycles,5
sgu_top-833,cell_area_um2,4080.71
sgu_top-833,core_area_um2,56245.7
sgu_top-833,die_area_um2,58425.4
sgu_top-833,excepted_endpoints,978
sgu_top-833,exceptions,17
sgu_top-833,hold_slack_ns,0.009317
sgu_top-833,max_delays_ns,2.499
sgu_top-833,multicycles,3
sgu_top-833,period_ns,0.833
sgu_top-833,power_mw,238.86
sgu_top-833,setup_slack_ns,0.029039
sgu_top-833,synth_cells,16523
sgu_top-833,timed_endpoints,31707
sgu_top-833,wire_length_um,344645
sgu_top-909,bench_elements_per_cycle,8
sgu_top-909,bench_slot_read_cycles,5
sgu_top-909,cell_area_um2,4080.71
sgu_top-909,core_area_um2,56245.7
sgu_top-909,die_area_um2,58425.4
sgu_top-909,excepted_endpoints,978
sgu_top-909,exceptions,17
sgu_top-909,hold_slack_ns,0.009317
sgu_top-909,max_delays_ns,2.727
sgu_top-909,multicycles,3
sgu_top-909,period_ns,0.909
sgu_top-909,power_mw,223.992
sgu_top-909,setup_slack_ns,0.105039
sgu_top-909,synth_cells,16523
sgu_top-909,timed_endpoints,31707
sgu_top-909,wire_length_um,344645
