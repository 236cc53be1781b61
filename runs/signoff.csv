name,figure,value
amber_ofu,bench_tile_cycles,1885
amber_ofu,cell_area_um2,8061.47
amber_ofu,core_area_um2,28710.2
amber_ofu,die_area_um2,30272.6
amber_ofu,excepted_endpoints,8
amber_ofu,exceptions,10
amber_ofu,hold_slack_ns,0.012013
amber_ofu,max_delays_ns,7.66667
amber_ofu,period_ns,0.888889
amber_ofu,power_mw,61.1583
amber_ofu,setup_slack_ns,0.021643
amber_ofu,synth_cells,39107
amber_ofu,timed_endpoints,51074
amber_ofu,wire_length_um,392371
amber_ofu_1250,bench_tile_cycles,1885
amber_ofu_1250,cell_area_um2,8066.72
amber_ofu_1250,core_area_um2,28710.2
amber_ofu_1250,die_area_um2,30272.6
amber_ofu_1250,excepted_endpoints,8
amber_ofu_1250,exceptions,10
amber_ofu_1250,hold_slack_ns,0.011933
amber_ofu_1250,max_delays_ns,7.4
amber_ofu_1250,period_ns,0.8
amber_ofu_1250,power_mw,65.6744
amber_ofu_1250,setup_slack_ns,0.019827
amber_ofu_1250,synth_cells,39086
amber_ofu_1250,timed_endpoints,51074
amber_ofu_1250,wire_length_um,391075
amber_ofu_1250_eco1,bench_tile_cycles,1885
amber_ofu_1250_eco1,cell_area_um2,8076.28
amber_ofu_1250_eco1,core_area_um2,28710.2
amber_ofu_1250_eco1,die_area_um2,30272.6
amber_ofu_1250_eco1,excepted_endpoints,8
amber_ofu_1250_eco1,exceptions,10
amber_ofu_1250_eco1,hold_slack_ns,0.016008
amber_ofu_1250_eco1,max_delays_ns,7.4
amber_ofu_1250_eco1,period_ns,0.8
amber_ofu_1250_eco1,power_mw,65.682
amber_ofu_1250_eco1,setup_slack_ns,0.019376
amber_ofu_1250_eco1,synth_cells,40016
amber_ofu_1250_eco1,timed_endpoints,51078
amber_ofu_1250_eco1,wire_length_um,392488
amber_ofu_eco1,bench_tile_cycles,1885
amber_ofu_eco1,cell_area_um2,8069.83
amber_ofu_eco1,core_area_um2,28710.2
amber_ofu_eco1,die_area_um2,30272.6
amber_ofu_eco1,excepted_endpoints,8
amber_ofu_eco1,exceptions,10
amber_ofu_eco1,hold_slack_ns,0.012088
amber_ofu_eco1,max_delays_ns,7.66667
amber_ofu_eco1,period_ns,0.888889
amber_ofu_eco1,power_mw,61.1689
amber_ofu_eco1,setup_slack_ns,0.021712
amber_ofu_eco1,synth_cells,39154
amber_ofu_eco1,timed_endpoints,51078
amber_ofu_eco1,wire_length_um,394345
