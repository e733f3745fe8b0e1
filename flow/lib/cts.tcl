# Clock tree, then setup and hold repair at both corners with the port
# budgets counted from the built tree
source flow/lib/open.tcl

read_views
read_timing_views {slow fast}
read_db $build/scan.odb
prepare_design
set_transition_target

# The scan enable is left free here, so that shift paths get hold repair
# too. Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports test_scan_enable]

# Every switching port gets a buffer, and the scan enable its tree. The
# margins allow for routed wires, which run longer than their estimates
# into the memories' pins.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

source flow/$design/clock.tcl
detailed_placement

# Port budgets move to the mean register arrival once the tree exists.
set ::clock_tree_built 1
read_constraints $sdc_file
unset_case_analysis [get_ports test_scan_enable]

estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  error "placement is not legal: $message"
}
global_connect
check_supply

estimate_parasitics -placement
write_report cts.rpt {
  report_clock_latency -include_internal_latency
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -scenes slow -digits 3
  report_checks -path_delay min -scenes fast -digits 3
  report_checks -path_delay min -scenes slow -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
}
write_db $build/cts.odb
