name,figure,value
amber_ofu,bench_tile_cycles,1885
amber_ofu,cell_area_um2,8136.81
amber_ofu,core_area_um2,28710.2
amber_ofu,die_area_um2,30272.6
amber_ofu,excepted_endpoints,8
amber_ofu,exceptions,9
amber_ofu,hold_slack_ns,0.013906
amber_ofu,max_delays_ns,7.66667
amber_ofu,period_ns,0.888889
amber_ofu,power_mw,47.2314
amber_ofu,setup_slack_ns,0.051594
amber_ofu,synth_cells,38660
amber_ofu,timed_endpoints,63766
amber_ofu,wire_length_um,403696
amber_ofu_1250,bench_tile_cycles,1885
amber_ofu_1250,cell_area_um2,8177.99
amber_ofu_1250,core_area_um2,28710.2
amber_ofu_1250,die_area_um2,30272.6
amber_ofu_1250,excepted_endpoints,8
amber_ofu_1250,exceptions,9
amber_ofu_1250,hold_slack_ns,0.010936
amber_ofu_1250,max_delays_ns,7.4
amber_ofu_1250,period_ns,0.8
amber_ofu_1250,power_mw,50.2704
amber_ofu_1250,setup_slack_ns,0.026972
amber_ofu_1250,synth_cells,38709
amber_ofu_1250,timed_endpoints,63763
amber_ofu_1250,wire_length_um,409772
amber_ofu_1250_eco2,bench_tile_cycles,1885
amber_ofu_1250_eco2,cell_area_um2,8238.39
amber_ofu_1250_eco2,core_area_um2,28710.2
amber_ofu_1250_eco2,die_area_um2,30272.6
amber_ofu_1250_eco2,excepted_endpoints,8
amber_ofu_1250_eco2,exceptions,10
amber_ofu_1250_eco2,hold_slack_ns,0.008971
amber_ofu_1250_eco2,max_delays_ns,7.4
amber_ofu_1250_eco2,period_ns,0.8
amber_ofu_1250_eco2,power_mw,66.0655
amber_ofu_1250_eco2,setup_slack_ns,0.02281
amber_ofu_1250_eco2,synth_cells,39422
amber_ofu_1250_eco2,timed_endpoints,51222
amber_ofu_1250_eco2,wire_length_um,411930
amber_ofu_c,bench_tile_cycles,1885
amber_ofu_c,cell_area_um2,8162.32
amber_ofu_c,core_area_um2,22681.3
amber_ofu_c,die_area_um2,24028.3
amber_ofu_c,excepted_endpoints,8
amber_ofu_c,exceptions,10
amber_ofu_c,hold_slack_ns,0.012509
amber_ofu_c,max_delays_ns,7.66667
amber_ofu_c,period_ns,0.888889
amber_ofu_c,power_mw,61.2631
amber_ofu_c,setup_slack_ns,0.028906
amber_ofu_c,synth_cells,38918
amber_ofu_c,timed_endpoints,51224
amber_ofu_c,wire_length_um,398629
amber_ofu_c_1250,bench_tile_cycles,1885
amber_ofu_c_1250,cell_area_um2,8212.96
amber_ofu_c_1250,core_area_um2,22681.3
amber_ofu_c_1250,die_area_um2,24028.3
amber_ofu_c_1250,excepted_endpoints,8
amber_ofu_c_1250,exceptions,10
amber_ofu_c_1250,hold_slack_ns,0.012645
amber_ofu_c_1250,max_delays_ns,7.4
amber_ofu_c_1250,period_ns,0.8
amber_ofu_c_1250,power_mw,65.724
amber_ofu_c_1250,setup_slack_ns,0.03288
amber_ofu_c_1250,synth_cells,39422
amber_ofu_c_1250,timed_endpoints,51222
amber_ofu_c_1250,wire_length_um,403438
amber_ofu_eco2,bench_tile_cycles,1885
amber_ofu_eco2,cell_area_um2,8155.15
amber_ofu_eco2,core_area_um2,28710.2
amber_ofu_eco2,die_area_um2,30272.6
amber_ofu_eco2,excepted_endpoints,8
amber_ofu_eco2,exceptions,10
amber_ofu_eco2,hold_slack_ns,0.008684
amber_ofu_eco2,max_delays_ns,7.66667
amber_ofu_eco2,period_ns,0.888889
amber_ofu_eco2,power_mw,61.189
amber_ofu_eco2,setup_slack_ns,0.030643
amber_ofu_eco2,synth_cells,38918
amber_ofu_eco2,timed_endpoints,51216
amber_ofu_eco2,wire_length_um,406955
amber_ofu_lp,bench_tile_cycles,1885
amber_ofu_lp,cell_area_um2,8129.98
amber_ofu_lp,core_area_um2,22681.3
amber_ofu_lp,die_area_um2,24028.3
amber_ofu_lp,excepted_endpoints,8
amber_ofu_lp,exceptions,9
amber_ofu_lp,hold_slack_ns,0.011606
amber_ofu_lp,max_delays_ns,7.66667
amber_ofu_lp,period_ns,0.888889
amber_ofu_lp,power_mw,47.054
amber_ofu_lp,setup_slack_ns,0.052906
amber_ofu_lp,synth_cells,38660
amber_ofu_lp,timed_endpoints,63730
amber_ofu_lp,wire_length_um,393146
amber_ofu_lp_1250,bench_tile_cycles,1885
amber_ofu_lp_1250,cell_area_um2,8165.49
amber_ofu_lp_1250,core_area_um2,22681.3
amber_ofu_lp_1250,die_area_um2,24028.3
amber_ofu_lp_1250,excepted_endpoints,8
amber_ofu_lp_1250,exceptions,9
amber_ofu_lp_1250,hold_slack_ns,0.014165
amber_ofu_lp_1250,max_delays_ns,7.4
amber_ofu_lp_1250,period_ns,0.8
amber_ofu_lp_1250,power_mw,49.8626
amber_ofu_lp_1250,setup_slack_ns,0.051299
amber_ofu_lp_1250,synth_cells,38709
amber_ofu_lp_1250,timed_endpoints,63748
amber_ofu_lp_1250,wire_length_um,399633
