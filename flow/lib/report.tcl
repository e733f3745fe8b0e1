# Placed timing at the slow corner, area and routing congestion
source flow/lib/open.tcl

read_views
read_timing_views {slow fast}
read_db $build/place.odb
prepare_design
estimate_parasitics -placement

write_report timing.rpt {
  report_checks -path_delay max -scenes slow -group_path_count 5 \
    -fields {slew capacitance input_pin fanout} -digits 3
  report_checks -path_delay min -scenes slow -digits 3
  report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators
}
write_report area.rpt {
  report_design_area
  report_cell_usage
}

# worst path, for the run table
set worst [lindex [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack] 0]
set worst_slack [sta::time_sta_ui [$worst slack]]
set worst_start [get_full_name [get_property $worst startpoint]]
set worst_end [get_full_name [get_property $worst endpoint]]
set fd [open $build/reports/summary.txt w]
puts $fd [format "setup_wns_ns %.3f" $worst_slack]
puts $fd [format "setup_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $fd "worst_start $worst_start"
puts $fd "worst_end $worst_end"
close $fd

# Global routing here only measures congestion; routing proper comes later.
write_report congestion.rpt {
  global_route -allow_congestion -congestion_iterations 10 -verbose
}
