name,figure,value
kws_chip,bench_bist_cycles,10285
kws_chip,bench_bist_window_end_ns,140400
kws_chip,bench_bist_window_start_ns,38360
kws_chip,bench_column_cycles,6
kws_chip,cell_area_um2,845322
kws_chip,core_area_um2,5.68605e+06
kws_chip,die_area_um2,9.77702e+06
kws_chip,excepted_endpoints,29452
kws_chip,exceptions,23
kws_chip,hold_slack_ns,0.114179
kws_chip,max_delays_ns,10
kws_chip,multicycles,3
kws_chip,period_ns,10
kws_chip,power_mw,65.9368
kws_chip,setup_slack_ns,0.167009
kws_chip,synth_cells,37165
kws_chip,timed_endpoints,100312
kws_chip,wire_length_um,3.57453e+06
kws_chip_eco2,bench_bist_cycles,10285
kws_chip_eco2,bench_bist_window_end_ns,140400
kws_chip_eco2,bench_bist_window_start_ns,38360
kws_chip_eco2,bench_column_cycles,6
kws_chip_eco2,cell_area_um2,845322
kws_chip_eco2,core_area_um2,5.68605e+06
kws_chip_eco2,die_area_um2,9.77702e+06
kws_chip_eco2,excepted_endpoints,29468
kws_chip_eco2,exceptions,23
kws_chip_eco2,hold_slack_ns,0.114179
kws_chip_eco2,max_delays_ns,10
kws_chip_eco2,multicycles,3
kws_chip_eco2,period_ns,10
kws_chip_eco2,power_mw,65.9387
kws_chip_eco2,setup_slack_ns,0.166984
kws_chip_eco2,synth_cells,36950
kws_chip_eco2,timed_endpoints,100360
kws_chip_eco2,wire_length_um,3.58581e+06
