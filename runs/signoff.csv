name,figure,value
tds_band,bench_lanes,4
tds_band,bench_line_cycles,128
tds_band,bench_peak_from_ns,42545
tds_band,bench_peak_to_ns,71985
tds_band,cell_area_um2,313677
tds_band,core_area_um2,2.50378e+06
tds_band,die_area_um2,2.53152e+06
tds_band,excepted_endpoints,3758
tds_band,exceptions,12
tds_band,hold_slack_ns,0.050545
tds_band,max_delays_ns,10
tds_band,period_ns,10
tds_band,power_mw,48.04
tds_band,setup_slack_ns,1.33183
tds_band,synth_cells,18505
tds_band,timed_endpoints,18732
tds_band,wire_length_um,997164
urbania_tds,bench_lanes,4
urbania_tds,bench_line_cycles,128
urbania_tds,bench_peak_from_ns,42545
urbania_tds,bench_peak_to_ns,71985
urbania_tds,cell_area_um2,891564
urbania_tds,core_area_um2,1.22632e+07
urbania_tds,die_area_um2,1.22632e+07
urbania_tds,excepted_endpoints,500
urbania_tds,exceptions,24
urbania_tds,hold_slack_ns,-0.008155
urbania_tds,line_cycles_times_lanes,512
urbania_tds,max_delays_ns,10
urbania_tds,period_ns,10
urbania_tds,power_mw,250.19
urbania_tds,setup_slack_ns,0.291071
urbania_tds,synth_cells,39445
urbania_tds,timed_endpoints,59619
urbania_tds,wire_length_um,4.12057e+06
