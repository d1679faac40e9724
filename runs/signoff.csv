name,figure,value
laredo_nlc,bench_cycles,17576
laredo_nlc,bench_samples_per_cycle,8
laredo_nlc,bench_workload_end_ns,15712
laredo_nlc,bench_workload_start_ns,657
laredo_nlc,cell_area_um2,4119.51
laredo_nlc,core_area_um2,11429.2
laredo_nlc,die_area_um2,11902.4
laredo_nlc,excepted_endpoints,448
laredo_nlc,exceptions,7
laredo_nlc,hold_slack_ns,0.011262
laredo_nlc,max_delays_ns,0.941
laredo_nlc,period_ns,0.941
laredo_nlc,power_mw,48.7086
laredo_nlc,setup_slack_ns,0.043875
laredo_nlc,synth_cells,24659
laredo_nlc,timed_endpoints,21888
laredo_nlc,wire_length_um,153604
laredo_nlc_1200,bench_cycles,17660
laredo_nlc_1200,bench_samples_per_cycle,8
laredo_nlc_1200,bench_workload_end_ns,13920
laredo_nlc_1200,bench_workload_start_ns,593
laredo_nlc_1200,cell_area_um2,4155.72
laredo_nlc_1200,core_area_um2,11429.2
laredo_nlc_1200,die_area_um2,11902.4
laredo_nlc_1200,excepted_endpoints,448
laredo_nlc_1200,exceptions,7
laredo_nlc_1200,hold_slack_ns,0.010631
laredo_nlc_1200,max_delays_ns,0.833
laredo_nlc_1200,period_ns,0.833
laredo_nlc_1200,power_mw,55.3335
laredo_nlc_1200,setup_slack_ns,0.035524
laredo_nlc_1200,synth_cells,24910
laredo_nlc_1200,timed_endpoints,21888
laredo_nlc_1200,wire_length_um,152935
laredo_nlc_eco1,bench_cycles,17576
laredo_nlc_eco1,bench_samples_per_cycle,8
laredo_nlc_eco1,bench_workload_end_ns,15712
laredo_nlc_eco1,bench_workload_start_ns,657
laredo_nlc_eco1,cell_area_um2,4120.05
laredo_nlc_eco1,core_area_um2,11429.2
laredo_nlc_eco1,die_area_um2,11902.4
laredo_nlc_eco1,excepted_endpoints,448
laredo_nlc_eco1,exceptions,7
laredo_nlc_eco1,hold_slack_ns,0.011262
laredo_nlc_eco1,max_delays_ns,0.941
laredo_nlc_eco1,period_ns,0.941
laredo_nlc_eco1,power_mw,48.7085
laredo_nlc_eco1,setup_slack_ns,0.043875
laredo_nlc_eco1,synth_cells,24707
laredo_nlc_eco1,timed_endpoints,21888
laredo_nlc_eco1,wire_length_um,153612
laredo_nlc_eco2,bench_cycles,17576
laredo_nlc_eco2,bench_samples_per_cycle,8
laredo_nlc_eco2,bench_workload_end_ns,15712
laredo_nlc_eco2,bench_workload_start_ns,657
laredo_nlc_eco2,cell_area_um2,4143.4
laredo_nlc_eco2,core_area_um2,11429.2
laredo_nlc_eco2,die_area_um2,11902.4
laredo_nlc_eco2,excepted_endpoints,448
laredo_nlc_eco2,exceptions,7
laredo_nlc_eco2,hold_slack_ns,0.011931
laredo_nlc_eco2,max_delays_ns,0.941
laredo_nlc_eco2,period_ns,0.941
laredo_nlc_eco2,power_mw,48.7285
laredo_nlc_eco2,setup_slack_ns,0.029147
laredo_nlc_eco2,synth_cells,24750
laredo_nlc_eco2,timed_endpoints,22000
laredo_nlc_eco2,wire_length_um,151609
laredo_nlc_eco3_grade,bench_cycles,17660
laredo_nlc_eco3_grade,bench_samples_per_cycle,8
laredo_nlc_eco3_grade,bench_workload_end_ns,13920
laredo_nlc_eco3_grade,bench_workload_start_ns,593
laredo_nlc_eco3_grade,cell_area_um2,4155.72
laredo_nlc_eco3_grade,core_area_um2,11429.2
laredo_nlc_eco3_grade,die_area_um2,11902.4
laredo_nlc_eco3_grade,excepted_endpoints,448
laredo_nlc_eco3_grade,exceptions,7
laredo_nlc_eco3_grade,hold_slack_ns,0.010544
laredo_nlc_eco3_grade,max_delays_ns,0.833
laredo_nlc_eco3_grade,period_ns,0.833
laredo_nlc_eco3_grade,power_mw,55.3338
laredo_nlc_eco3_grade,setup_slack_ns,0.035524
laredo_nlc_eco3_grade,synth_cells,25271
laredo_nlc_eco3_grade,timed_endpoints,21888
laredo_nlc_eco3_grade,wire_length_um,152972
laredo_nlc_eco3_part,bench_cycles,17576
laredo_nlc_eco3_part,bench_samples_per_cycle,8
laredo_nlc_eco3_part,bench_workload_end_ns,15712
laredo_nlc_eco3_part,bench_workload_start_ns,657
laredo_nlc_eco3_part,cell_area_um2,4120.05
laredo_nlc_eco3_part,core_area_um2,11429.2
laredo_nlc_eco3_part,die_area_um2,11902.4
laredo_nlc_eco3_part,excepted_endpoints,448
laredo_nlc_eco3_part,exceptions,7
laredo_nlc_eco3_part,hold_slack_ns,0.01126
laredo_nlc_eco3_part,max_delays_ns,0.941
laredo_nlc_eco3_part,period_ns,0.941
laredo_nlc_eco3_part,power_mw,48.7086
laredo_nlc_eco3_part,setup_slack_ns,0.043875
laredo_nlc_eco3_part,synth_cells,24694
laredo_nlc_eco3_part,timed_endpoints,21888
laredo_nlc_eco3_part,wire_length_um,153656
laredo_nlc_eco3_revb,bench_cycles,17576
laredo_nlc_eco3_revb,bench_samples_per_cycle,8
laredo_nlc_eco3_revb,bench_workload_end_ns,15712
laredo_nlc_eco3_revb,bench_workload_start_ns,657
laredo_nlc_eco3_revb,cell_area_um2,4143.4
laredo_nlc_eco3_revb,core_area_um2,11429.2
laredo_nlc_eco3_revb,die_area_um2,11902.4
laredo_nlc_eco3_revb,excepted_endpoints,448
laredo_nlc_eco3_revb,exceptions,7
laredo_nlc_eco3_revb,hold_slack_ns,0.011936
laredo_nlc_eco3_revb,max_delays_ns,0.941
laredo_nlc_eco3_revb,period_ns,0.941
laredo_nlc_eco3_revb,power_mw,48.7287
laredo_nlc_eco3_revb,setup_slack_ns,0.029147
laredo_nlc_eco3_revb,synth_cells,25135
laredo_nlc_eco3_revb,timed_endpoints,22000
laredo_nlc_eco3_revb,wire_length_um,151666
laredo_nlc_eco3_revc,bench_cycles,17576
laredo_nlc_eco3_revc,bench_samples_per_cycle,8
laredo_nlc_eco3_revc,bench_workload_end_ns,15712
laredo_nlc_eco3_revc,bench_workload_start_ns,657
laredo_nlc_eco3_revc,cell_area_um2,4109.84
laredo_nlc_eco3_revc,cell_power_mw,15.1378
laredo_nlc_eco3_revc,core_area_um2,11429.2
laredo_nlc_eco3_revc,die_area_um2,11902.4
laredo_nlc_eco3_revc,excepted_endpoints,448
laredo_nlc_eco3_revc,exceptions,7
laredo_nlc_eco3_revc,hold_slack_ns,0.00402
laredo_nlc_eco3_revc,max_delays_ns,0.941
laredo_nlc_eco3_revc,period_ns,0.941
laredo_nlc_eco3_revc,power_mw,45.2798
laredo_nlc_eco3_revc,setup_slack_ns,0.02306
laredo_nlc_eco3_revc,synth_cells,24258
laredo_nlc_eco3_revc,timed_endpoints,22214
laredo_nlc_eco3_revc,wire_length_um,167795
laredo_nlc_pair,bench_cycles,18868
laredo_nlc_pair,bench_samples_per_cycle,16
laredo_nlc_pair,bench_workload_end_ns,15976
laredo_nlc_pair,bench_workload_start_ns,922
laredo_nlc_pair,cell_area_um2,0
laredo_nlc_pair,core_area_um2,23804.9
laredo_nlc_pair,die_area_um2,23804.9
laredo_nlc_pair,excepted_endpoints,0
laredo_nlc_pair,exceptions,1
laredo_nlc_pair,hold_slack_ns,0.013584
laredo_nlc_pair,period_ns,0.941
laredo_nlc_pair,power_mw,90.5595
laredo_nlc_pair,setup_slack_ns,0.094025
laredo_nlc_pair,synth_cells,0
laredo_nlc_pair,timed_endpoints,1190
laredo_nlc_pair,wire_length_um,69.598
laredo_nlc_revb,bench_cycles,17576
laredo_nlc_revb,bench_samples_per_cycle,8
laredo_nlc_revb,bench_workload_end_ns,15712
laredo_nlc_revb,bench_workload_start_ns,657
laredo_nlc_revb,cell_area_um2,4143.4
laredo_nlc_revb,core_area_um2,11429.2
laredo_nlc_revb,die_area_um2,11902.4
laredo_nlc_revb,excepted_endpoints,448
laredo_nlc_revb,exceptions,7
laredo_nlc_revb,hold_slack_ns,0.011933
laredo_nlc_revb,max_delays_ns,0.941
laredo_nlc_revb,period_ns,0.941
laredo_nlc_revb,power_mw,48.7274
laredo_nlc_revb,setup_slack_ns,0.029145
laredo_nlc_revb,synth_cells,24328
laredo_nlc_revb,timed_endpoints,21996
laredo_nlc_revb,wire_length_um,151204
laredo_nlc_revc,bench_cycles,17576
laredo_nlc_revc,bench_samples_per_cycle,8
laredo_nlc_revc,bench_workload_end_ns,15712
laredo_nlc_revc,bench_workload_start_ns,657
laredo_nlc_revc,cell_area_um2,4109.84
laredo_nlc_revc,cell_power_mw,15.1377
laredo_nlc_revc,core_area_um2,11429.2
laredo_nlc_revc,die_area_um2,11902.4
laredo_nlc_revc,excepted_endpoints,448
laredo_nlc_revc,exceptions,7
laredo_nlc_revc,hold_slack_ns,0.004056
laredo_nlc_revc,max_delays_ns,0.941
laredo_nlc_revc,period_ns,0.941
laredo_nlc_revc,power_mw,45.2797
laredo_nlc_revc,setup_slack_ns,0.023011
laredo_nlc_revc,synth_cells,24147
laredo_nlc_revc,timed_endpoints,22214
laredo_nlc_revc,wire_length_um,167748
