name,figure,value
tds_band,bench_lanes,4
tds_band,bench_line_cycles,128
tds_band,bench_peak_from_ns,42545
tds_band,bench_peak_to_ns,71985
tds_band,cell_area_um2,316098
tds_band,core_area_um2,2.50378e+06
tds_band,die_area_um2,2.53152e+06
tds_band,excepted_endpoints,3774
tds_band,exceptions,12
tds_band,hold_slack_ns,0.055788
tds_band,max_delays_ns,10
tds_band,period_ns,10
tds_band,power_mw,48.0861
tds_band,setup_slack_ns,0.599692
tds_band,synth_cells,18789
tds_band,timed_endpoints,18804
tds_band,wire_length_um,997685
urbania_tds,bench_lanes,4
urbania_tds,bench_line_cycles,128
urbania_tds,bench_peak_from_ns,42545
urbania_tds,bench_peak_to_ns,71985
urbania_tds,cell_area_um2,895777
urbania_tds,core_area_um2,1.22632e+07
urbania_tds,die_area_um2,1.22632e+07
urbania_tds,excepted_endpoints,496
urbania_tds,exceptions,24
urbania_tds,hold_slack_ns,0.060864
urbania_tds,line_cycles_times_lanes,512
urbania_tds,max_delays_ns,10
urbania_tds,period_ns,10
urbania_tds,power_mw,248.498
urbania_tds,setup_slack_ns,0.166262
urbania_tds,synth_cells,40249
urbania_tds,timed_endpoints,59585
urbania_tds,wire_length_um,4.02639e+06
