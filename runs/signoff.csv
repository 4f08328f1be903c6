name,figure,value
sgu_slice-833,bench_elements_per_cycle,8
sgu_slice-833,bench_slot_read_cycles,5
sgu_slice-833,cell_area_um2,2997.82
sgu_slice-833,core_area_um2,7791.55
sgu_slice-833,die_area_um2,8185.33
sgu_slice-833,excepted_endpoints,0
sgu_slice-833,exceptions,2
sgu_slice-833,hold_slack_ns,0.005796
sgu_slice-833,period_ns,0.833
sgu_slice-833,power_mw,52.5264
sgu_slice-833,setup_slack_ns,0.019386
sgu_slice-833,synth_cells,13970
sgu_slice-833,timed_endpoints,20472
sgu_slice-833,wire_length_um,135065
sgu_slice-909,bench_elements_per_cycle,8
sgu_slice-909,bench_slot_read_cycles,5
sgu_slice-909,cell_area_um2,2997.82
sgu_slice-909,core_area_um2,7791.55
sgu_slice-909,die_area_um2,8185.33
sgu_slice-909,excepted_endpoints,0
sgu_slice-909,exceptions,2
sgu_slice-909,hold_slack_ns,0.005796
sgu_slice-909,period_ns,0.909
sgu_slice-909,power_mw,49.2438
sgu_slice-909,setup_slack_ns,0.055386
sgu_slice-909,synth_cells,13970
sgu_slice-909,timed_endpoints,20472
sgu_slice-909,wire_length_um,135065
sgu_top-833,bench_elements_per_cycle,8
sgu_top-833,bench_slot_read_cycles,5
sgu_top-833,cell_area_um2,4010.1
sgu_top-833,core_area_um2,56245.7
sgu_top-833,die_area_um2,58425.4
sgu_top-833,excepted_endpoints,302
sgu_top-833,exceptions,15
sgu_top-833,hold_slack_ns,0.00778
sgu_top-833,max_delays_ns,2.499
sgu_top-833,period_ns,0.833
sgu_top-833,power_mw,236.896
sgu_top-833,setup_slack_ns,0.04831
sgu_top-833,synth_cells,16420
sgu_top-833,timed_endpoints,31545
sgu_top-833,wire_length_um,318973
sgu_top-909,bench_elements_per_cycle,8
sgu_top-909,bench_slot_read_cycles,5
sgu_top-909,cell_area_um2,4010.1
sgu_top-909,core_area_um2,56245.7
sgu_top-909,die_area_um2,58425.4
sgu_top-909,excepted_endpoints,302
sgu_top-909,exceptions,15
sgu_top-909,hold_slack_ns,0.00778
sgu_top-909,max_delays_ns,2.727
sgu_top-909,period_ns,0.909
sgu_top-909,power_mw,222.182
sgu_top-909,setup_slack_ns,0.12431
sgu_top-909,synth_cells,16420
sgu_top-909,timed_endpoints,31545
sgu_top-909,wire_length_um,318973
