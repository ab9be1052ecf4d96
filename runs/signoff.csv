name,figure,value
tracker,bench_dd_loop_cycles,7
tracker,bench_symbols_per_cycle,2
tracker,cell_area_um2,4311.76
tracker,core_area_um2,8901.79
tracker,die_area_um2,9339.89
tracker,excepted_endpoints,0
tracker,exceptions,2
tracker,hold_slack_ns,0.004178
tracker,period_ns,1
tracker,power_mw,25.784
tracker,setup_slack_ns,0.029429
tracker,synth_cells,29521
tracker,timed_endpoints,12412
tracker,wire_length_um,143258
