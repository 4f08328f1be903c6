name,figure,value
sgu_slice,bench_elements_per_cycle,8
sgu_slice,bench_slot_read_cycles,5
sgu_slice,cell_area_um2,3012.68
sgu_slice,core_area_um2,7791.55
sgu_slice,die_area_um2,8185.33
sgu_slice,excepted_endpoints,0
sgu_slice,exceptions,2
sgu_slice,hold_slack_ns,0.00507
sgu_slice,period_ns,0.909
sgu_slice,power_mw,48.8363
sgu_slice,setup_slack_ns,0.026203
sgu_slice,synth_cells,13893
sgu_slice,timed_endpoints,20472
sgu_slice,wire_length_um,131655
sgu_top,bench_elements_per_cycle,8
sgu_top,bench_slot_read_cycles,5
sgu_top,cell_area_um2,4709.11
sgu_top,core_area_um2,56245.7
sgu_top,die_area_um2,58425.4
sgu_top,excepted_endpoints,302
sgu_top,exceptions,15
sgu_top,hold_slack_ns,0.005027
sgu_top,max_delays_ns,2.727
sgu_top,period_ns,0.909
sgu_top,power_mw,222.595
sgu_top,setup_slack_ns,0.043311
sgu_top,synth_cells,16295
sgu_top,timed_endpoints,31545
sgu_top,wire_length_um,312479
