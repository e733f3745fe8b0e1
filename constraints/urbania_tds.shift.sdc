# urbania_tds, scan shift mode

# clk
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_driving_cell -lib_cell sg13g2_buf_4 [get_ports clk]

# pos_clk
create_clock -name pos_clk -period 40.0 [get_ports pos_clk]
set_clock_uncertainty -setup 0.3 [get_clocks pos_clk]
set_clock_uncertainty -hold 0.05 [get_clocks pos_clk]
set_driving_cell -lib_cell sg13g2_buf_4 [get_ports pos_clk]

# mode
# Scan shift: test_mode lets both resets reach the flops directly, the scan
# enable selects the chains, and memory BIST is off.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports test_scan_enable]
set_case_analysis 0 [get_ports test_mbist_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port electrical
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs -no_clocks]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set position_outside [at_mean_arrival pos_clk]

# sensor interface, west
set sensor_inputs [get_ports {sen*_data[*] sen*_valid sen*_sol sen*_line[*] sen_row_start[*] sen_row_line[*]}]
set_input_delay {*}$core_outside -max 4.0 $sensor_inputs
set_input_delay {*}$core_outside -min 0.0 $sensor_inputs
set_output_delay {*}$core_outside -max 4.0 [get_ports sen*_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports sen*_ready]

# stitched output, east
set_input_delay {*}$core_outside -max 4.5 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports out_ready]
set_output_delay {*}$core_outside -max 4.5 [get_ports {out_data[*] out_valid out_sol}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {out_data[*] out_valid out_sol}]

# position readings, north
set_input_delay {*}$position_outside -max 10.0 [get_ports {pos_along[*] pos_yaw[*] pos_valid}]
set_input_delay {*}$position_outside -min 0.0 [get_ports {pos_along[*] pos_yaw[*] pos_valid}]

# register port, north
set_input_delay {*}$core_outside -max 5.5 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$core_outside -max 5.5 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# test, south; chains 0 to 18 run on clk and chain 19 on pos_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in "test_scan_in\[$chain\]"
  lappend core_scan_out "test_scan_out\[$chain\]"
}
set core_test_inputs [get_ports [concat {test_mode test_scan_enable test_mbist_mode} $core_scan_in]]
set_input_delay {*}$core_outside -max 5.0 $core_test_inputs
set_input_delay {*}$core_outside -min 0.0 $core_test_inputs
set_output_delay {*}$core_outside -max 5.0 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$position_outside -max 5.0 [get_ports {test_scan_in[19]}]
set_input_delay {*}$position_outside -min 0.0 [get_ports {test_scan_in[19]}]
set_output_delay {*}$position_outside -max 5.0 [get_ports {test_scan_out[19]}]
set_output_delay {*}$position_outside -min 0.0 [get_ports {test_scan_out[19]}]

# resets
# In test mode rst_n bypasses its synchronizers and reaches the flops
# directly, and pos_rst_n stays a sampled input. The tester holds both
# inactive while the chains shift, since an asserted rst_n would clear the
# chains, so they are held by case analysis here and timed in func and bist.
set_case_analysis 1 [get_ports {rst_n pos_rst_n}]

# position crossing
# clk and pos_clk are asynchronous. Between them run only the Gray pointers
# and the overflow toggle into their two-flop synchronizers, the position
# side's run flag (pos_run) into its two-flop synchronizer on clk, the FIFO
# entries, which are read only after their pointer has passed both
# synchronizer stages, and the reset synchronizers' inputs. Each path is
# bounded to one core cycle and gets no hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks pos_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pos_clk] -to [get_clocks clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pos_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pos_clk]
