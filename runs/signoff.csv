name,figure,value
viq_slice,bench_cross_slice_wakeup_cycles,4
viq_slice,bench_cycles,1584
viq_slice,bench_dispatch_per_cycle,6
viq_slice,bench_issue_per_cycle,6
viq_slice,bench_load_from_ns,259.308
viq_slice,bench_load_to_ns,1729.31
viq_slice,bench_partial_issue_per_cycle,2
viq_slice,cell_area_um2,2501.26
viq_slice,core_area_um2,4074
viq_slice,die_area_um2,4354.4
viq_slice,excepted_endpoints,0
viq_slice,exceptions,4
viq_slice,hold_slack_ns,0.01119
viq_slice,period_ns,1.176
viq_slice,power_mw,3.12207
viq_slice,setup_slack_ns,0.034253
viq_slice,synth_cells,13772
viq_slice,timed_endpoints,11282
viq_slice,wire_length_um,126560
viq_slice_1g,bench_cross_slice_wakeup_cycles,4
viq_slice_1g,bench_cycles,1584
viq_slice_1g,bench_dispatch_per_cycle,6
viq_slice_1g,bench_issue_per_cycle,6
viq_slice_1g,bench_load_from_ns,259.308
viq_slice_1g,bench_load_to_ns,1729.31
viq_slice_1g,bench_partial_issue_per_cycle,2
viq_slice_1g,cell_area_um2,2680.98
viq_slice_1g,core_area_um2,4084.54
viq_slice_1g,die_area_um2,4366.35
viq_slice_1g,excepted_endpoints,0
viq_slice_1g,exceptions,4
viq_slice_1g,hold_slack_ns,0.009623
viq_slice_1g,period_ns,1
viq_slice_1g,power_mw,4.49896
viq_slice_1g,setup_slack_ns,0.005365
viq_slice_1g,synth_cells,13887
viq_slice_1g,timed_endpoints,11282
viq_slice_1g,wire_length_um,138234
viq_top,bench_cross_slice_wakeup_cycles,4
viq_top,bench_cycles,1584
viq_top,bench_dispatch_per_cycle,6
viq_top,bench_issue_per_cycle,6
viq_top,bench_load_from_ns,259.308
viq_top,bench_load_to_ns,1729.31
viq_top,bench_partial_issue_per_cycle,2
viq_top,cell_area_um2,3106.84
viq_top,core_area_um2,52825.5
viq_top,die_area_um2,55460.1
viq_top,excepted_endpoints,164
viq_top,exceptions,12
viq_top,hold_slack_ns,0.010498
viq_top,max_delays_ns,11.176
viq_top,period_ns,1.176
viq_top,power_mw,34.9706
viq_top,setup_slack_ns,0.07006
viq_top,synth_cells,14704
viq_top,timed_endpoints,13048
viq_top,wire_length_um,433057
viq_top_1g,bench_cross_slice_wakeup_cycles,4
viq_top_1g,bench_cycles,1584
viq_top_1g,bench_dispatch_per_cycle,6
viq_top_1g,bench_issue_per_cycle,6
viq_top_1g,bench_load_from_ns,259.308
viq_top_1g,bench_load_to_ns,1729.31
viq_top_1g,bench_partial_issue_per_cycle,2
viq_top_1g,cell_area_um2,3192.82
viq_top_1g,core_area_um2,52825.5
viq_top_1g,die_area_um2,55460.1
viq_top_1g,excepted_endpoints,168
viq_top_1g,exceptions,12
viq_top_1g,hold_slack_ns,0.010005
viq_top_1g,max_delays_ns,11
viq_top_1g,period_ns,1
viq_top_1g,power_mw,47.8092
viq_top_1g,setup_slack_ns,0.006816
viq_top_1g,synth_cells,14909
viq_top_1g,timed_endpoints,13108
viq_top_1g,wire_length_um,421869
viq_top_1g_revc,bench_cross_slice_wakeup_cycles,4
viq_top_1g_revc,bench_cycles,1584
viq_top_1g_revc,bench_dispatch_per_cycle,6
viq_top_1g_revc,bench_issue_per_cycle,6
viq_top_1g_revc,bench_load_from_ns,259.308
viq_top_1g_revc,bench_load_to_ns,1729.31
viq_top_1g_revc,bench_partial_issue_per_cycle,2
viq_top_1g_revc,cell_area_um2,3192.82
viq_top_1g_revc,core_area_um2,52825.5
viq_top_1g_revc,die_area_um2,55460.1
viq_top_1g_revc,excepted_endpoints,168
viq_top_1g_revc,exceptions,12
viq_top_1g_revc,hold_slack_ns,0.009563
viq_top_1g_revc,max_delays_ns,11
viq_top_1g_revc,period_ns,1
viq_top_1g_revc,power_mw,47.8114
viq_top_1g_revc,setup_slack_ns,0.005894
viq_top_1g_revc,synth_cells,14911
viq_top_1g_revc,timed_endpoints,13120
viq_top_1g_revc,wire_length_um,423049
viq_top_revb,bench_cross_slice_wakeup_cycles,4
viq_top_revb,bench_cycles,1584
viq_top_revb,bench_dispatch_per_cycle,6
viq_top_revb,bench_issue_per_cycle,6
viq_top_revb,bench_load_from_ns,259.308
viq_top_revb,bench_load_to_ns,1729.31
viq_top_revb,bench_partial_issue_per_cycle,2
viq_top_revb,cell_area_um2,3114.14
viq_top_revb,core_area_um2,52825.5
viq_top_revb,die_area_um2,55460.1
viq_top_revb,excepted_endpoints,164
viq_top_revb,exceptions,12
viq_top_revb,hold_slack_ns,0.010498
viq_top_revb,max_delays_ns,11.176
viq_top_revb,period_ns,1.176
viq_top_revb,power_mw,34.9906
viq_top_revb,setup_slack_ns,0.068132
viq_top_revb,synth_cells,14934
viq_top_revb,timed_endpoints,13104
viq_top_revb,wire_length_um,433915
viq_top_revd,bench_cross_slice_wakeup_cycles,4
viq_top_revd,bench_cycles,1584
viq_top_revd,bench_dispatch_per_cycle,6
viq_top_revd,bench_issue_per_cycle,6
viq_top_revd,bench_load_from_ns,259.308
viq_top_revd,bench_load_to_ns,1729.31
viq_top_revd,bench_partial_issue_per_cycle,2
viq_top_revd,cell_area_um2,3114.77
viq_top_revd,core_area_um2,52825.5
viq_top_revd,die_area_um2,55460.1
viq_top_revd,excepted_endpoints,168
viq_top_revd,exceptions,12
viq_top_revd,hold_slack_ns,0.008944
viq_top_revd,max_delays_ns,11.176
viq_top_revd,period_ns,1.176
viq_top_revd,power_mw,34.9916
viq_top_revd,setup_slack_ns,0.069847
viq_top_revd,synth_cells,14830
viq_top_revd,timed_endpoints,13108
viq_top_revd,wire_length_um,434001
