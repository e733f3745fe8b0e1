# Top routing settings
# The partitions block Metal1 to Metal5, and the sensor buses pass the logs
# at the spine's west end. There the partition's adjustments still left
# overflow after 24 rounds; lighter ones leave about 400 edges over by one or
# two tracks after ten rounds, which detailed routing must absorb.
set route_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.1 Metal5 0.1 TopMetal1 0.1}
set route_congestion {-allow_congestion -congestion_iterations 10}

# Repair on the global routes reroutes every changed net at once by maze
# routing, which on the congested spine had not finished its first batch
# after 20 minutes. The top relies on the clock-tree stage's repair, with its
# 20% margins.
set route_repair 0

# Antenna repair on the global routes reroutes its nets the same way, and its
# first round had not finished after 20 minutes. The top repairs antennas
# once, on the detailed routes.
set antenna_iterations 0
set antenna_rounds 1

# The test-mode inputs are held by case analysis, so the clock-tree stage
# left their nets unbuffered: test_mode reached the spine's clock gates at a
# slew of 7.4 ns. They are freed and repaired once more before routing.
unset_case_analysis [get_ports {test_mode test_mbist_mode}]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
if {[catch {check_placement -verbose} message]} {
  error "placement is not legal after the test-mode repair: $message"
}
global_connect
