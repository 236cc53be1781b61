name,figure,value
amber_ofu,bench_tile_cycles,1885
amber_ofu,cell_area_um2,8627.61
amber_ofu,core_area_um2,28710.2
amber_ofu,die_area_um2,30272.6
amber_ofu,excepted_endpoints,8
amber_ofu,exceptions,10
amber_ofu,hold_slack_ns,0.008352
amber_ofu,max_delays_ns,7.66667
amber_ofu,period_ns,0.888889
amber_ofu,power_mw,61.4649
amber_ofu,setup_slack_ns,0.018896
amber_ofu,synth_cells,39107
amber_ofu,timed_endpoints,51074
amber_ofu,wire_length_um,380714
