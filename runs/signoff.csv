name,figure,value
viq_slice,bench_cross_slice_wakeup_cycles,4
viq_slice,bench_cycles,1584
viq_slice,bench_dispatch_per_cycle,6
viq_slice,bench_issue_per_cycle,6
viq_slice,bench_load_from_ns,259.308
viq_slice,bench_load_to_ns,1729.31
viq_slice,bench_partial_issue_per_cycle,2
viq_slice,cell_area_um2,2431.64
viq_slice,core_area_um2,4074
viq_slice,die_area_um2,4354.4
viq_slice,excepted_endpoints,0
viq_slice,exceptions,2
viq_slice,hold_slack_ns,0.008006
viq_slice,period_ns,1.176
viq_slice,power_mw,2.93541
viq_slice,setup_slack_ns,0.039495
viq_slice,synth_cells,13989
viq_slice,timed_endpoints,16976
viq_slice,wire_length_um,122072
viq_slice_1g,bench_cross_slice_wakeup_cycles,4
viq_slice_1g,bench_cycles,1584
viq_slice_1g,bench_dispatch_per_cycle,6
viq_slice_1g,bench_issue_per_cycle,6
viq_slice_1g,bench_load_from_ns,259.308
viq_slice_1g,bench_load_to_ns,1729.31
viq_slice_1g,bench_partial_issue_per_cycle,2
viq_slice_1g,cell_area_um2,2578.15
viq_slice_1g,core_area_um2,4087.71
viq_slice_1g,die_area_um2,4369.63
viq_slice_1g,excepted_endpoints,0
viq_slice_1g,exceptions,2
viq_slice_1g,hold_slack_ns,0.009641
viq_slice_1g,period_ns,1
viq_slice_1g,power_mw,3.77419
viq_slice_1g,setup_slack_ns,0.025839
viq_slice_1g,synth_cells,13890
viq_slice_1g,timed_endpoints,16976
viq_slice_1g,wire_length_um,135868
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
viq_top_1g_reve,bench_cross_slice_wakeup_cycles,4
viq_top_1g_reve,bench_cycles,1584
viq_top_1g_reve,bench_dispatch_per_cycle,6
viq_top_1g_reve,bench_issue_per_cycle,6
viq_top_1g_reve,bench_load_from_ns,259.308
viq_top_1g_reve,bench_load_to_ns,1729.31
viq_top_1g_reve,bench_partial_issue_per_cycle,2
viq_top_1g_reve,cell_area_um2,3127.53
viq_top_1g_reve,core_area_um2,52825.5
viq_top_1g_reve,die_area_um2,55460.1
viq_top_1g_reve,excepted_endpoints,14066
viq_top_1g_reve,exceptions,14
viq_top_1g_reve,hold_slack_ns,0.013221
viq_top_1g_reve,max_delays_ns,11
viq_top_1g_reve,period_ns,1
viq_top_1g_reve,power_mw,41.1647
viq_top_1g_reve,setup_slack_ns,0.010882
viq_top_1g_reve,synth_cells,15659
viq_top_1g_reve,timed_endpoints,17697
viq_top_1g_reve,wire_length_um,417777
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
viq_top_reve,bench_cross_slice_wakeup_cycles,4
viq_top_reve,bench_cycles,1584
viq_top_reve,bench_dispatch_per_cycle,6
viq_top_reve,bench_issue_per_cycle,6
viq_top_reve,bench_load_from_ns,259.308
viq_top_reve,bench_load_to_ns,1729.31
viq_top_reve,bench_partial_issue_per_cycle,2
viq_top_reve,cell_area_um2,3064.72
viq_top_reve,core_area_um2,52825.5
viq_top_reve,die_area_um2,55460.1
viq_top_reve,excepted_endpoints,14114
viq_top_reve,exceptions,14
viq_top_reve,hold_slack_ns,0.011568
viq_top_reve,max_delays_ns,11.176
viq_top_reve,period_ns,1.176
viq_top_reve,power_mw,32.917
viq_top_reve,setup_slack_ns,0.075519
viq_top_reve,synth_cells,15439
viq_top_reve,timed_endpoints,17723
viq_top_reve,wire_length_um,437571
