name,figure,value
kws_chip,bench_bist_cycles,10285
kws_chip,bench_bist_window_end_ns,140400
kws_chip,bench_bist_window_start_ns,38360
kws_chip,bench_column_cycles,6
kws_chip,cell_area_um2,846764
kws_chip,core_area_um2,5.68605e+06
kws_chip,die_area_um2,9.77702e+06
kws_chip,excepted_endpoints,29472
kws_chip,exceptions,23
kws_chip,hold_slack_ns,0.117404
kws_chip,max_delays_ns,10
kws_chip,multicycles,3
kws_chip,period_ns,10
kws_chip,power_mw,65.3333
kws_chip,setup_slack_ns,0.368527
kws_chip,synth_cells,37223
kws_chip,timed_endpoints,100425
kws_chip,wire_length_um,3.55516e+06
kws_chip_110,bench_bist_cycles,10314
kws_chip_110,bench_bist_window_end_ns,128996
kws_chip_110,bench_bist_window_start_ns,36278.1
kws_chip_110,bench_column_cycles,6
kws_chip_110,cell_area_um2,846764
kws_chip_110,core_area_um2,5.68605e+06
kws_chip_110,die_area_um2,9.77702e+06
kws_chip_110,excepted_endpoints,29472
kws_chip_110,exceptions,23
kws_chip_110,hold_slack_ns,0.117404
kws_chip_110,max_delays_ns,9.09
kws_chip_110,multicycles,3
kws_chip_110,period_ns,9.09
kws_chip_110,power_mw,71.8431
kws_chip_110,setup_slack_ns,-0.541473
kws_chip_110,synth_cells,37223
kws_chip_110,timed_endpoints,100425
kws_chip_110,wire_length_um,3.55516e+06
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
kws_chip_rect,bench_bist_cycles,10285
kws_chip_rect,bench_bist_window_end_ns,140400
kws_chip_rect,bench_bist_window_start_ns,38360
kws_chip_rect,bench_column_cycles,6
kws_chip_rect,cell_area_um2,842161
kws_chip_rect,core_area_um2,5.06398e+06
kws_chip_rect,die_area_um2,8.97552e+06
kws_chip_rect,excepted_endpoints,29476
kws_chip_rect,exceptions,23
kws_chip_rect,hold_slack_ns,0.125245
kws_chip_rect,max_delays_ns,10
kws_chip_rect,multicycles,3
kws_chip_rect,period_ns,10
kws_chip_rect,power_mw,65.9812
kws_chip_rect,setup_slack_ns,0.244041
kws_chip_rect,synth_cells,37100
kws_chip_rect,timed_endpoints,100427
kws_chip_rect,wire_length_um,3.40665e+06
