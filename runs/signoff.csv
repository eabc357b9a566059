name,figure,value
kve_bank,bench_busy_end_ns,34071.1
kve_bank,bench_busy_start_ns,7578.14
kve_bank,bench_dot_width,16
kve_bank,bench_idle_end_ns,90125.7
kve_bank,bench_idle_start_ns,86597.7
kve_bank,bench_round_cycles,2048
kve_bank,bench_step_cycles,35551
kve_bank,cell_area_um2,6145.92
kve_bank,core_area_um2,23670.3
kve_bank,die_area_um2,25033.9
kve_bank,excepted_endpoints,46
kve_bank,exceptions,4
kve_bank,hold_slack_ns,0.008489
kve_bank,period_ns,1.176
kve_bank,power_mw,49.4149
kve_bank,setup_slack_ns,0.044552
kve_bank,synth_cells,43764
kve_bank,timed_endpoints,23294
kve_bank,wire_length_um,341593
kve_merge,bench_busy_end_ns,34071.1
kve_merge,bench_busy_start_ns,7578.14
kve_merge,bench_dot_width,16
kve_merge,bench_idle_end_ns,90125.7
kve_merge,bench_idle_start_ns,86597.7
kve_merge,bench_round_cycles,2048
kve_merge,bench_step_cycles,35551
kve_merge,cell_area_um2,10480
kve_merge,core_area_um2,25188.6
kve_merge,die_area_um2,27041.8
kve_merge,excepted_endpoints,80
kve_merge,exceptions,4
kve_merge,hold_slack_ns,0.011661
kve_merge,period_ns,1.176
kve_merge,power_mw,51.7213
kve_merge,setup_slack_ns,0.008336
kve_merge,synth_cells,70288
kve_merge,timed_endpoints,40204
kve_merge,wire_length_um,441539
kve_merge_eco,bench_busy_end_ns,34071.1
kve_merge_eco,bench_busy_start_ns,7578.14
kve_merge_eco,bench_dot_width,16
kve_merge_eco,bench_idle_end_ns,90125.7
kve_merge_eco,bench_idle_start_ns,86597.7
kve_merge_eco,bench_round_cycles,2048
kve_merge_eco,bench_step_cycles,35551
kve_merge_eco,cell_area_um2,10480.3
kve_merge_eco,core_area_um2,25188.6
kve_merge_eco,die_area_um2,27041.8
kve_merge_eco,excepted_endpoints,80
kve_merge_eco,exceptions,4
kve_merge_eco,hold_slack_ns,0.01166
kve_merge_eco,period_ns,1.176
kve_merge_eco,power_mw,51.7211
kve_merge_eco,setup_slack_ns,0.007673
kve_merge_eco,synth_cells,70290
kve_merge_eco,timed_endpoints,40204
kve_merge_eco,wire_length_um,441553
kve_top,array_lane_cycles,32768
kve_top,bench_busy_end_ns,34071.1
kve_top,bench_busy_start_ns,7578.14
kve_top,bench_dot_width,16
kve_top,bench_idle_end_ns,90125.7
kve_top,bench_idle_start_ns,86597.7
kve_top,bench_round_cycles,2048
kve_top,bench_step_cycles,35551
kve_top,cell_area_um2,2679.5
kve_top,core_area_um2,178991
kve_top,die_area_um2,182892
kve_top,excepted_endpoints,284
kve_top,exceptions,4
kve_top,hold_slack_ns,0.010188
kve_top,period_ns,1.176
kve_top,power_mw,259.82
kve_top,setup_slack_ns,0.012613
kve_top,synth_cells,13780
kve_top,timed_endpoints,15890
kve_top,wire_length_um,408557
kve_top_eco,array_lane_cycles,32768
kve_top_eco,bench_busy_end_ns,34071.1
kve_top_eco,bench_busy_start_ns,7578.14
kve_top_eco,bench_dot_width,16
kve_top_eco,bench_idle_end_ns,90125.7
kve_top_eco,bench_idle_start_ns,86597.7
kve_top_eco,bench_round_cycles,2048
kve_top_eco,bench_step_cycles,35551
kve_top_eco,cell_area_um2,2679.5
kve_top_eco,core_area_um2,178991
kve_top_eco,die_area_um2,182892
kve_top_eco,excepted_endpoints,284
kve_top_eco,exceptions,4
kve_top_eco,hold_slack_ns,0.010188
kve_top_eco,period_ns,1.176
kve_top_eco,power_mw,259.82
kve_top_eco,setup_slack_ns,0.012613
kve_top_eco,synth_cells,13780
kve_top_eco,timed_endpoints,15890
kve_top_eco,wire_length_um,408557
