# Top routing settings
set_max_transition $late_data_transition [current_design]

# The partitions are closed to the top's signals below TopMetal1, so the
# spine carries every horizontal route past the logs. The partition's
# adjustments leave it short of tracks there, and these lighter ones leave a
# few edges over by one track, which detailed routing absorbs.
set route_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.1 Metal5 0.1 TopMetal1 0.5}

# TopMetal1's tracks are 2.28 um apart, but its width and spacing take
# 3.28 um, so only every other track can carry a wire beside another. At an
# adjustment of 0.1, about 330 of its shorts and spacing errors outlived
# every round of detailed routing.
set route_congestion {-allow_congestion -congestion_iterations 10}

# Repair and antenna repair on the global routes reroute every changed net
# at once by maze routing, which on the spine had not finished a first batch
# after 20 minutes. The top relies on the clock-tree stage's repair, with its
# 20% margins, and on the diodes below, and repairs antennas on the detailed
# routes.
set route_repair 0
set antenna_iterations 0

# After detailed routing, antenna repair's incremental global route marked
# the guides of the still overflowing spine as congested, and the detailed
# router then refused them (DRT-0352, seen after 218 antenna nets were
# repaired with 303 diodes and 6 jumpers). Antenna repair here therefore
# allows congestion, as the global route does, and the top runs one antenna
# round after detailed routing.
set antenna_rounds 1
rename repair_antennas repair_antennas_strict
proc repair_antennas {args} {
  repair_antennas_strict {*}$args -allow_congestion
}

# The test-mode inputs are held by case analysis, so the clock-tree stage
# left their nets unbuffered: test_mode reached the spine's clock gates at a
# slew of 7.4 ns. They are freed and repaired once more before routing.
use_signoff_wire_estimates

# The clock-tree stage's setup repair, estimating wires as sign-off extracts
# them, strung chains of up to 29 rebuffer cells on side paths (setup -0.98 ns
# from u_reg_port.offset_b into u_line_param.origin_b_q after the tree). Every
# rebuffer cell that drives or is driven by another goes, and setup is
# repaired again below without buffering.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  set neighbours [[[$inst findITerm A] getNet] getITerms]
  lappend neighbours {*}[[[$inst findITerm X] getNet] getITerms]
  foreach iterm $neighbours {
    set other [$iterm getInst]
    if {$other ne $inst && [string match rebuffer* [$other getName]]} {
      lappend chained [$inst getName]
      break
    }
  }
}
puts "[llength $chained] chained rebuffer cells removed"
if {[llength $chained]} {
  remove_buffers {*}$chained
}

unset_case_analysis [get_ports {test_mode test_mbist_mode}]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
if {[catch {check_placement -verbose} message]} {
  error "placement is not legal after the test-mode repair: $message"
}

# Setup and hold once more with the test-mode inputs held again. The
# sign-off's extraction read 0.65 ns of setup worse than this stage's
# estimate on the routed top. Hold gets its final repair in the ECO, on the
# extraction, so a margin of 0.05 ns serves here: at 0.1 ns this step put in
# about 1,570 buffers and raised the global route's overflow at the spine's
# west end from 253 to 376 edges (run top-route-10).
read_constraints $sdc_file
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffering
repair_timing -hold -hold_margin 0.05
detailed_placement
if {[catch {check_placement -verbose} message]} {
  error "placement is not legal after the timing repair: $message"
}
global_connect

# Diodes at the partition edges
# The partition's abstract has no antenna areas, so a long net into a
# partition input, or from a partition output to a spine gate, can break
# the antenna rule in the stream while check_antennas passes. Each such
# input pin and each gate driven from a partition gets a diode beside it.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_targets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tds_band"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    if {[[$iterm getMTerm] getName] eq "clk"} continue
    if {[$iterm isInputSignal]} {
      lappend diode_targets $net [$iterm getBBox]
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
          lappend diode_targets $net [[$sink getInst] getBBox]
        }
      }
    }
  }
}
# Long nets in the spine and the margins: on run top-route-12 a capture
# register that placement put 1.1 mm from the port buffer driving it kept an
# antenna ratio of 949 (limit 200) on its Metal2 wire through three antenna
# rounds of the ECO. The farthest gate of a net, where it lies more than
# long_net_um from the driver (pin centres, the shortest route), gets a diode
# beside it before routing. A diode counts as a load, so a net gets one only
# while its loads stay within the cells' fanout limit of 8: with a diode
# beside every far gate (2,247 of them, run top-route-13), 99 drivers went
# over that limit, and the ECO's fanout repair then put sg13g2_buf_1 on the
# reset tree that, once routed, missed setup by 1.09 ns. Nets at the limit
# are left to the router's antenna rounds.
set long_net_um 400.0
set long_fanout_limit 8
set long_reach [expr {round($long_net_um * [$block getDbUnitsPerMicron])}]
set long_sinks 0
set long_full 0
set diode_nets [dict create]
foreach {net box} $diode_targets {
  dict incr diode_nets [$net getName]
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} continue
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
  set dbox [$driver getBBox]
  set farthest ""
  set farthest_distance $long_reach
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} continue
    set inst [$sink getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_ANTENNACELL"} continue
    set sbox [$sink getBBox]
    set distance [expr {abs([$sbox xCenter] - [$dbox xCenter]) + abs([$sbox yCenter] - [$dbox yCenter])}]
    if {$distance > $farthest_distance} {
      set farthest $inst
      set farthest_distance $distance
    }
  }
  if {$farthest eq ""} continue
  set planned [expr {[dict exists $diode_nets [$net getName]] ? [dict get $diode_nets [$net getName]] : 0}]
  if {$loads + $planned + 1 > $long_fanout_limit} {
    incr long_full
    continue
  }
  lappend diode_targets $net [$farthest getBBox]
  incr long_sinks
}
puts "$long_sinks nets with a gate more than $long_net_um um from their driver get a diode there; $long_full such nets are at the fanout limit and get none"

set diodes 0
foreach {net box} $diode_targets {
  set diode [odb::dbInst_create $block $diode_master partition_diode_$diodes]
  $diode setLocation [$box xMin] [$box yMin]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diodes
}
puts "$diodes diodes at the partition edges"
global_connect
detailed_placement
if {[catch {check_placement -verbose} message]} {
  error "placement is not legal after the partition diodes: $message"
}

# Detailed routing of the top ends with round 12 (rounds count from 0),
# which keeps the stage to about 90 minutes at eight threads. On the
# floorplan without margin rows, with the clock tree of commit 5861661, the
# markers fell to 180 by round 11 and 173 by round 12 (90 of them in the
# north-west pocket of port buffers); later rounds took 6 to 12 minutes each
# and left 166, 163 and 138 after rounds 13 to 15. The markers left are
# written to the router's report and counted by sign-off.
# The first detailed route is kept as route_detailed.odb, so that an antenna
# round that fails leaves the routed database to look at.
rename detailed_route detailed_route_unlimited
set detailed_routes 0
proc detailed_route {args} {
  detailed_route_unlimited {*}$args -droute_end_iter 12
  if {[incr ::detailed_routes] == 1} {
    write_db $::build/route_detailed.odb
  }
}

# The supply grid grows on TopMetal1 and TopMetal2 once the signal wires are
# down, since it must keep clear of the few TopMetal1 signal wires.
source flow/urbania_tds/supply_grid.tcl
proc route_additions {} {
  puts "supply grid strengthened: [supply_grid_additions]"
}
