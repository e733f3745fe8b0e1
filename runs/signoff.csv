name,figure,value
tds_band,bench_lanes,4
tds_band,bench_line_cycles,128
tds_band,cell_area_um2,309437
tds_band,core_area_um2,2.50378e+06
tds_band,die_area_um2,2.53152e+06
tds_band,excepted_endpoints,3754
tds_band,exceptions,12
tds_band,hold_slack_ns,0.047995
tds_band,max_delays_ns,10
tds_band,period_ns,10
tds_band,power_mw,29.0219
tds_band,setup_slack_ns,1.48247
tds_band,synth_cells,18599
tds_band,timed_endpoints,18722
tds_band,wire_length_um,997002
urbania_tds,bench_lanes,4
urbania_tds,bench_line_cycles,128
urbania_tds,synth_cells,36592
