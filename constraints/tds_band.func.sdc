# tds_band, functional mode

# clk
create_clock -name clk -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_driving_cell -lib_cell sg13g2_buf_4 [get_ports clk]

# mode
# Functional mode: no scan shift, and the reset reaches the flops only
# through the partition's reset synchronizer.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports test_scan_enable]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port electrical
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 $data_inputs
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Every port is registered on both sides of the partition edge. The spine
# register's clock-to-output and its wire to the pin take 2.5 ns of the
# cycle, and the partition keeps the rest for its own edge register.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set spine_max 2.5

# sensor words
set_input_delay {*}$outside -max $spine_max [get_ports {in_valid in_sol in_line[*] in_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {in_valid in_sol in_line[*] in_data[*]}]
set_output_delay {*}$outside -max $spine_max [get_ports in_credit]
set_output_delay {*}$outside -min 0.0 [get_ports in_credit]

# line store status
set_input_delay {*}$outside -max $spine_max [get_ports {keep_line[*] keep_valid store_stale band_index[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {keep_line[*] keep_valid store_stale band_index[*]}]
set_output_delay {*}$outside -max $spine_max [get_ports {newest_line[*] line_count[*] write_held}]
set_output_delay {*}$outside -min 0.0 [get_ports {newest_line[*] line_count[*] write_held}]

# line parameters and pixels
set_input_delay {*}$outside -max $spine_max [get_ports {line_go line_d[*] line_s[*] word_go}]
set_input_delay {*}$outside -min 0.0 [get_ports {line_go line_d[*] line_s[*] word_go}]
set_output_delay {*}$outside -max $spine_max [get_ports {pix_valid pix_data[*] clamp_hit}]
set_output_delay {*}$outside -min 0.0 [get_ports {pix_valid pix_data[*] clamp_hit}]

# memory BIST
set_input_delay {*}$outside -max $spine_max [get_ports {bist_mode bist_start}]
set_input_delay {*}$outside -min 0.0 [get_ports {bist_mode bist_start}]
set_output_delay {*}$outside -max $spine_max [get_ports {bist_done bist_fail[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {bist_done bist_fail[*]}]

# test
set_input_delay {*}$outside -max $spine_max [get_ports {test_mode test_scan_enable test_scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {test_mode test_scan_enable test_scan_in[*]}]
set_output_delay {*}$outside -max $spine_max [get_ports {test_scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {test_scan_out[*]}]

# reset
# rst_n asserts asynchronously and is released by the partition's own
# synchronizer. Its input delay is zero, so that the bound of one cycle below
# counts from the pin, and it gets no hold check.
set_input_delay {*}$outside 0.0 [get_ports rst_n]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
