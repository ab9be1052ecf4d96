name,figure,value
cpr_top,bench_dd_loop_cycles,7
cpr_top,bench_phase_step_late_errors,0
cpr_top,bench_phase_step_recovery_cycles,104
cpr_top,bench_symbols_per_cycle,2
cpr_top,cell_area_um2,5566.18
cpr_top,core_area_um2,127092
cpr_top,die_area_um2,128881
cpr_top,excepted_endpoints,512
cpr_top,exceptions,16
cpr_top,hold_slack_ns,0.008535
cpr_top,max_delays_ns,1
cpr_top,period_ns,6.4
cpr_top,power_mw,159.389
cpr_top,setup_slack_ns,0.063907
cpr_top,synth_cells,27931
cpr_top,timed_endpoints,26798
cpr_top,wire_length_um,457737
cpr_top_eco,bench_dd_loop_cycles,7
cpr_top_eco,bench_phase_step_late_errors,0
cpr_top_eco,bench_phase_step_recovery_cycles,104
cpr_top_eco,bench_symbols_per_cycle,2
cpr_top_eco,cell_area_um2,5516.58
cpr_top_eco,core_area_um2,127092
cpr_top_eco,die_area_um2,128881
cpr_top_eco,excepted_endpoints,667
cpr_top_eco,exceptions,16
cpr_top_eco,hold_slack_ns,0.004593
cpr_top_eco,max_delays_ns,1
cpr_top_eco,period_ns,6.4
cpr_top_eco,power_mw,231.906
cpr_top_eco,setup_slack_ns,0.001286
cpr_top_eco,synth_cells,27824
cpr_top_eco,timed_endpoints,26789
cpr_top_eco,wire_length_um,480301
tracker,bench_dd_loop_cycles,7
tracker,bench_phase_step_late_errors,0
tracker,bench_phase_step_recovery_cycles,111
tracker,bench_symbols_per_cycle,2
tracker,cell_area_um2,4159.6
tracker,core_area_um2,8474.71
tracker,die_area_um2,8902.31
tracker,excepted_endpoints,0
tracker,exceptions,2
tracker,hold_slack_ns,0.013948
tracker,period_ns,1
tracker,power_mw,17.9948
tracker,setup_slack_ns,0.024771
tracker,synth_cells,27613
tracker,timed_endpoints,11962
tracker,wire_length_um,136502
tracker_eco,bench_dd_loop_cycles,7
tracker_eco,bench_phase_step_late_errors,0
tracker_eco,bench_phase_step_recovery_cycles,111
tracker_eco,bench_symbols_per_cycle,2
tracker_eco,cell_area_um2,4642.48
tracker_eco,core_area_um2,8474.71
tracker_eco,die_area_um2,8902.31
tracker_eco,excepted_endpoints,0
tracker_eco,exceptions,2
tracker_eco,hold_slack_ns,0.008319
tracker_eco,period_ns,1
tracker_eco,power_mw,26.1966
tracker_eco,setup_slack_ns,0.029391
tracker_eco,synth_cells,29704
tracker_eco,timed_endpoints,12730
tracker_eco,wire_length_um,161646
