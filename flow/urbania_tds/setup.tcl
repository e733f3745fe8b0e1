# Top level settings, by stage

set design urbania_tds
set sdc_file constraints/urbania_tds.func.sdc
set macro_masters {RM_IHPSG13_1P_64x64_c2_bm_bist tds_band}

# synthesis
set synth_blackboxes {tds_band}
# The partition's memories are read only so that its RTL elaborates.
set elaboration_cells {RM_IHPSG13_2P_1024x32_c2_bm_bist}
set abc_period_ps 10000
# The generic synthesis's ABC pass left the spine's 32-bit adders and
# subtractions as ripple chains: timed on the netlist alone (no wires, ideal
# clock, slow corner), the bracket search's gap counter missed 10 ns by
# 1.39 ns, and after placement the ORIGIN adders and the pitch difference
# missed by 1.86 to 1.88 ns (run top-route-20). Without it the adders keep
# their parallel-prefix structure and the worst register input of the
# netlist alone has 2.79 ns to spare, for 6% more cells (39,445 for 37,222)
# and 2.7% more area.
set synth_generic_abc 0

# floorplan: partitions 2x2 around the spine
set west_margin 100.0
set east_margin 20.0
set south_margin 20.0
set north_margin 20.0
# The spine carries every horizontal route past the logs, since the
# partitions are closed to the top's signals below TopMetal1. At 260 um the
# rows between the logs lacked about 150 tracks.
set spine_height 340.0
set channel_width 40.0
set log_halo 10.0
set partition_halo 5.0

# pins
set north_pin_span 100.0
set pin_min_distance 0.48

# power grid
set rail_width 0.44
set m5_strap_width 2.0
set m5_strap_rows 8
set tm1_strap_width 12.0
set tm1_strap_spacing 4.0
set tm1_strap_pitch 100.0
# TopMetal2 beside a line wider than 5 um, over a parallel run of more than
# 50 um, keeps 5 um (the kit's rule TM2.bR). Every TopMetal2 strap of the
# top is wider than that and runs the die's width, so every gap between two
# of them, and between a strap and a tap, is at least this wide.
set tm2_wide_spacing 5.0
set tm2_strap_width 10.0
set tm2_strap_spacing $tm2_wide_spacing
set tm2_strap_pitch 60.0
# The taps' current spreads along the margin straps to the columns. At 4 um
# wide, sign-off read 0.5 mV per 10 um beside each south tap and 3.2 to
# 5.5 mV of VSS drop within the south margin (run top-route-8). At 12 um,
# with the wide lines' spacing beside the taps and between the two straps,
# the outer strap lies over the partitions' outer 3 um and the inner one
# over their outer 20 um, where the top owns TopMetal2.
set margin_strap_width 12.0
set margin_strap_spacing $tm2_wide_spacing
# An inner tap's TopMetal1 runs 34 um from the die edge to its strap, so at
# 40 um wide it needed slits (Slt.c.TM1 on run top-route-11).
set tap_width 30.0
set tap_depth 6.0

# Scan: the top's own chains by port index and clock. Chains 0 to 15 pass
# through the partitions, four each.
set scan_chains {16 clk 17 clk 18 clk 19 pos_clk}

# clock tree
set clock_buffer_distance 300

# Wire estimates after the tree. Sign-off extracts the routed top's signal
# wires at about 1.3 times the placement estimate's capacitance at the slow
# corner (median 1.25 to 1.35 by net length, 90th percentile 1.6, on run
# top-route-7), and times each via cut at 20 ohms where the kit's estimate
# takes 2. Repair after the tree and before routing estimates with these, and
# its 20% margins then cover the 90th percentile.
set signal_wire_cap_scale 1.3
proc use_signoff_wire_estimates {} {
  set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {$::signal_wire_cap_scale * 1.73072E-04}]
  foreach {via ohms} $::via_cut_ohms {
    set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}]
  }
}

# Transition target after placement. Held to the plan's 1.0 ns through the
# clock-tree and route repairs, the spine's long nets took about 1,300 more
# buffers than with no target, which overflowed the rows between the logs
# (376 edges, run top-route-10); the repairs after the tree and the ECO hold
# the top to this value instead.
set late_data_transition 1.5

# ECO: the hold repair aims 0.08 ns above the mark, since the sensor inputs'
# budgets count from the top's mean register arrival, and the mean over both
# levels read their hold 0.048 ns worse in flat timing (run top-route-8).
set eco_hold_margin 0.08
set eco_hold_required 0.0
# The ECO times the inputs' hold with a minimum input delay of -0.1 ns in
# place of the constraints' 0. With both corners loaded, the ECO's reference
# register for the port budgets arrives 0.083 ns later at the fast corner
# than the one that sign-off picks with that corner alone, so two sensor
# inputs missed hold at sign-off by 0.008 ns (run top-release-3).
set eco_input_min_delay {
  clk {sen*_data[*] sen*_valid sen*_sol sen*_line[*] sen_row_start[*] sen_row_line[*] out_ready
       reg_req reg_write reg_addr[*] reg_wdata[*] test_mbist_mode} -0.1
  pos_clk {pos_along[*] pos_yaw[*] pos_valid} -0.1
}
# capacitance at the slow and fast corners as sign-off scales it
set eco_corner_cap_scale {slow 1.12 fast 0.88}

# routing
set signal_layers Metal2-TopMetal1
set top_signal_layer TopMetal1

# placement
# At 0.8 the scan flops and repair buffers overfilled the rows by the
# register port's pins in the north-west corner, and at 0.7 the clock
# buffers those between the logs, so that legalization failed.
set place_density 0.62

# Repair buffers long nets that cross a partition at their midpoints, which
# can lie 240 um or more from the nearest free row, beyond the legalizer's
# default reach of 500 sites and 100 rows, and the clock tree's buffers fill
# the north-west pocket, whose nearest other rows are the spine's, about
# 1,150 um below. Every legalization of the top therefore reaches 1,500 um
# along the rows and 400 um across them, and one that still fails
# (DPL-0036) is run again with a reach of 1,300 um across, into the spine.
if {[llength [info commands detailed_placement]] && ![llength [info commands detailed_placement_near]]} {
  rename detailed_placement detailed_placement_near
  proc detailed_placement {args} {
    if {[lsearch -exact $args -max_displacement] < 0} {
      lappend args -max_displacement {1500 400}
    }
    if {[catch {detailed_placement_near {*}$args} message]} {
      if {![string match "*DPL-0036*" $message]} {
        error $message
      }
      puts "legalization failed within its reach, run again with 2,000 by 1,300 um"
      detailed_placement_near -max_displacement {2000 1300}
    }
  }
}
