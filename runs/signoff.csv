name,figure,value
sgu_slice,bench_elements_per_cycle,8
sgu_slice,bench_slot_read_cycles,5
sgu_slice,cell_area_um2,2995.67
sgu_slice,core_area_um2,7791.55
sgu_slice,die_area_um2,8185.33
sgu_slice,excepted_endpoints,0
sgu_slice,exceptions,2
sgu_slice,hold_slack_ns,0.007598
sgu_slice,period_ns,0.909
sgu_slice,power_mw,49.0621
sgu_slice,setup_slack_ns,0.035633
sgu_slice,synth_cells,13893
sgu_slice,timed_endpoints,20472
sgu_slice,wire_length_um,139354
sgu_top,bench_elements_per_cycle,8
sgu_top,bench_slot_read_cycles,5
sgu_top,cell_area_um2,3952.39
sgu_top,core_area_um2,56245.7
sgu_top,die_area_um2,58425.4
sgu_top,excepted_endpoints,302
sgu_top,exceptions,15
sgu_top,hold_slack_ns,0.008243
sgu_top,max_delays_ns,2.727
sgu_top,period_ns,0.909
sgu_top,power_mw,221.848
sgu_top,setup_slack_ns,0.051689
sgu_top,synth_cells,16295
sgu_top,timed_endpoints,31545
sgu_top,wire_length_um,353322
