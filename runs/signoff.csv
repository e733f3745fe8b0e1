name,figure,value
tds_band,bench_lanes,4
tds_band,bench_line_cycles,128
tds_band,bench_peak_from_ns,42545
tds_band,bench_peak_to_ns,71985
tds_band,cell_area_um2,326592
tds_band,core_area_um2,2.50378e+06
tds_band,die_area_um2,2.53152e+06
tds_band,excepted_endpoints,3890
tds_band,exceptions,12
tds_band,hold_slack_ns,0.054256
tds_band,max_delays_ns,10
tds_band,period_ns,10
tds_band,power_mw,48.4279
tds_band,setup_slack_ns,0.977013
tds_band,synth_cells,19368
tds_band,timed_endpoints,19346
tds_band,wire_length_um,1.02638e+06
urbania_tds,bench_lanes,4
urbania_tds,bench_line_cycles,128
urbania_tds,bench_peak_from_ns,42545
urbania_tds,bench_peak_to_ns,71985
urbania_tds,cell_area_um2,964856
urbania_tds,core_area_um2,1.22632e+07
urbania_tds,die_area_um2,1.22632e+07
urbania_tds,excepted_endpoints,500
urbania_tds,exceptions,24
urbania_tds,hold_slack_ns,0.080283
urbania_tds,line_cycles_times_lanes,512
urbania_tds,max_delays_ns,10
urbania_tds,period_ns,10
urbania_tds,power_mw,265.559
urbania_tds,setup_slack_ns,0.283098
urbania_tds,synth_cells,42393
urbania_tds,timed_endpoints,62475
urbania_tds,wire_length_um,4.30277e+06
