# Global route, antenna repair, fill and detailed route
source flow/lib/open.tcl

read_views
read_timing_views {slow fast}
read_db $build/cts.odb
set ::clock_tree_built 1
prepare_design
set_transition_target

# Lighter adjustments on the upper layers keep Metal2 uncrowded, which
# roughly halves detailed routing on this kit. A level may set its own.
if {[file exists flow/$design/routing.tcl]} {
  source flow/$design/routing.tcl
}
if {![info exists route_congestion]} {
  set route_congestion {}
}
if {![info exists route_adjustments]} {
  set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
}
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $signal_layers
global_route -guide_file $build/route.guide -congestion_iterations 30 \
  -congestion_report_file $build/reports/route_congestion.rpt -verbose {*}$route_congestion

# Routed wires run longer than the placement estimate, most of all into the
# memories' output pins, whose limit is 64 fF: slew and load are repaired
# again on the global routes, and the moved nets routed again.
if {![info exists route_repair]} {
  set route_repair 1
}
estimate_parasitics -global_routing
if {$route_repair} {
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 20
  detailed_placement
  global_route -end_incremental -guide_file $build/route.guide \
    -congestion_report_file $build/reports/route_congestion.rpt {*}$route_congestion
  estimate_parasitics -global_routing
}
write_report global_route.rpt {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# antennas
if {![info exists antenna_iterations]} {
  set antenna_iterations 5
}
if {![info exists antenna_rounds]} {
  set antenna_rounds 3
}
if {$antenna_iterations > 0} {
  repair_antennas sg13g2_antennanp -iterations $antenna_iterations -ratio_margin 30
  global_connect
  if {[catch {check_placement -verbose} message]} {
    error "placement is not legal after antenna repair: $message"
  }
}

detailed_route -output_drc $build/reports/route_drc.rpt -save_guide_updates -verbose 1

# Routed wires still break the antenna ratio on a few nets: diodes go in
# and the router mends those nets.
for {set round 1} {$round <= $antenna_rounds && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
  global_connect
  detailed_route -output_drc $build/reports/route_drc.rpt -save_guide_updates -verbose 1
}
if {[catch {check_placement -verbose} message]} {
  error "placement is not legal after antenna repair: $message"
}

# a level's metal additions on the routed wires
if {[llength [info procs route_additions]]} {
  route_additions
}

# Plain fill only: the kit's decap cells break M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

write_report antenna.rpt {
  check_antennas -verbose
}
check_supply

# The database and DEF go out before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_report route.rpt {
  report_clock_latency -include_internal_latency
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -scenes slow -digits 3
  report_checks -path_delay min -scenes fast -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
}
