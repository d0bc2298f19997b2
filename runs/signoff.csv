name,figure,value
pie_pipe,bench_descriptor_cycles,7
pie_pipe,bench_min_direction_gbps,494.66
pie_pipe,bench_steady_end_ns,5164
pie_pipe,bench_steady_start_ns,1164
pie_pipe,cell_area_um2,4209.29
pie_pipe,core_area_um2,9555.15
pie_pipe,die_area_um2,9555.15
pie_pipe,excepted_endpoints,0
pie_pipe,exceptions,2
pie_pipe,hold_slack_ns,0.012445
pie_pipe,period_ns,1
pie_pipe,power_mw,21.1502
pie_pipe,setup_slack_ns,0.057526
pie_pipe,synth_cells,20263
pie_pipe,timed_endpoints,26030
pie_pipe,wire_length_um,134512
pie_pipe-eco,bench_descriptor_cycles,7
pie_pipe-eco,bench_min_direction_gbps,494.66
pie_pipe-eco,bench_steady_end_ns,5164
pie_pipe-eco,bench_steady_start_ns,1164
pie_pipe-eco,cell_area_um2,4209.65
pie_pipe-eco,core_area_um2,9555.15
pie_pipe-eco,die_area_um2,9555.15
pie_pipe-eco,excepted_endpoints,0
pie_pipe-eco,exceptions,2
pie_pipe-eco,hold_slack_ns,0.012446
pie_pipe-eco,period_ns,1
pie_pipe-eco,power_mw,21.1499
pie_pipe-eco,setup_slack_ns,0.057491
pie_pipe-eco,synth_cells,20259
pie_pipe-eco,timed_endpoints,26030
pie_pipe-eco,wire_length_um,134710
pie_top,bench_descriptor_cycles,7
pie_top,bench_min_direction_gbps,494.66
pie_top,bench_steady_end_ns,5164
pie_top,bench_steady_start_ns,1164
pie_top,cell_area_um2,7722.28
pie_top,core_area_um2,126061
pie_top,die_area_um2,126095
pie_top,excepted_endpoints,9866
pie_top,exceptions,12
pie_top,hold_slack_ns,0.001708
pie_top,max_delays_ns,6
pie_top,period_ns,1
pie_top,power_mw,220.096
pie_top,setup_slack_ns,0.009881
pie_top,synth_cells,31298
pie_top,timed_endpoints,46562
pie_top,wire_length_um,809655
pie_top-eco,bench_descriptor_cycles,7
pie_top-eco,bench_min_direction_gbps,494.66
pie_top-eco,bench_steady_end_ns,5164
pie_top-eco,bench_steady_start_ns,1164
pie_top-eco,cell_area_um2,7722.28
pie_top-eco,core_area_um2,126061
pie_top-eco,die_area_um2,126095
pie_top-eco,excepted_endpoints,9866
pie_top-eco,exceptions,12
pie_top-eco,hold_slack_ns,0.001708
pie_top-eco,max_delays_ns,6
pie_top-eco,period_ns,1
pie_top-eco,power_mw,220.092
pie_top-eco,setup_slack_ns,0.005241
pie_top-eco,synth_cells,31298
pie_top-eco,timed_endpoints,46562
pie_top-eco,wire_length_um,809655
pie_top-r12,bench_descriptor_cycles,7
pie_top-r12,bench_min_direction_gbps,494.66
pie_top-r12,bench_steady_end_ns,5164
pie_top-r12,bench_steady_start_ns,1164
pie_top-r12,cell_area_um2,7045.2
pie_top-r12,core_area_um2,126061
pie_top-r12,die_area_um2,126095
pie_top-r12,excepted_endpoints,9876
pie_top-r12,exceptions,12
pie_top-r12,hold_slack_ns,0.007257
pie_top-r12,max_delays_ns,6
pie_top-r12,period_ns,1
pie_top-r12,power_mw,218.8
pie_top-r12,setup_slack_ns,0.009712
pie_top-r12,synth_cells,27776
pie_top-r12,timed_endpoints,46588
pie_top-r12,wire_length_um,785419
