# A stronger supply grid on the routed top

# At the workload's peak window the top's own drop was 0.847% on VSS against
# its 0.8% share. About 70% of the grid's loss lay beside the north and south
# edges: each tap's current enters a 12 um margin strap and climbs the few
# TopMetal1 columns beside it before the 10 um TopMetal2 straps, 60 um apart,
# share it out. So the straps near those edges grow into the wide gaps beside
# them, the outermost strap and a TopMetal1 plate under it run along the
# edge, and the inner taps' risers widen. New TopVia2 arrays join the added
# metal to the TopMetal1 of its own net below: the top's columns and the
# partitions' supply pins. TopMetal2 carries no signals at the top, and the
# few TopMetal1 signal wires are kept clear of, so no signal wire moves.

# spacing between straps, that of wide TopMetal2 lines (setup), and the
# widest strap (slits start at 30 um)
set grid_strap_spacing $tm2_wide_spacing
set grid_strap_widest 26.0
set grid_strap_growth 16.0
# Straps grow towards the other net only within this distance of the die's
# north and south edges. Growth everywhere lowered the VSS drop by only
# 0.06 mV more and took TopMetal2 past the kit's 70% density limit.
set grid_edge_zone 300.0
set grid_region_clearance 2.0
set grid_edge_clearance 2.0
set grid_tap_reach 60.0

proc grid_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc grid_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# straps and the regions that hold them
proc grid_regions {} {
  set block [ord::get_db_block]
  set south {}
  set north {}
  set middle [expr {[[$block getDieArea] yMax] / 2}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "tds_band"} continue
    set box [$inst getBBox]
    if {[$box yMax] < $middle} {
      lappend south [$box yMin] [$box yMax]
    } else {
      lappend north [$box yMin] [$box yMax]
    }
  }
  set south [lsort -integer $south]
  set north [lsort -integer $north]
  return [list [list [lindex $south 0] [lindex $south end]] \
    [list [lindex $south end] [lindex $north 0]] \
    [list [lindex $north 0] [lindex $north end]]]
}

proc grid_straps {} {
  set block [ord::get_db_block]
  set width [[$block getDieArea] dx]
  set straps {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
        if {[$box getDX] < 0.9 * $width} continue
        lappend straps [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort -integer -index 2 $straps]
}

# TopMetal1 of one net: the top's own shapes and the partitions' supply pins
proc grid_topmetal1 {net} {
  set block [ord::get_db_block]
  set boxes {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set frame [$inst getBBox]
    set orient [$inst getOrient]
    set flip_x [expr {$orient in {MY R180}}]
    set flip_y [expr {$orient in {MX R180}}]
    if {$orient ni {R0 MX MY R180}} {
      error "grid: [$inst getName] has orientation $orient"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} continue
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
          if {$flip_x} {
            set c0 [expr {[$frame xMax] - [$box xMax]}]
            set c1 [expr {[$frame xMax] - [$box xMin]}]
          } else {
            set c0 [expr {[$frame xMin] + [$box xMin]}]
            set c1 [expr {[$frame xMin] + [$box xMax]}]
          }
          if {$flip_y} {
            set d0 [expr {[$frame yMax] - [$box yMax]}]
            set d1 [expr {[$frame yMax] - [$box yMin]}]
          } else {
            set d0 [expr {[$frame yMin] + [$box yMin]}]
            set d1 [expr {[$frame yMin] + [$box yMax]}]
          }
          lappend boxes [list $c0 $d0 $c1 $d1]
        }
      }
    }
  }
  return $boxes
}

# Cut centres of a net's TopVia2, by 10 um bin
proc grid_cut_bin {x y} {
  set size [grid_dbu 10.0]
  return "[expr {$x / $size}],[expr {$y / $size}]"
}

proc grid_read_cuts {net} {
  set bins [dict create]
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {$via eq "NULL"} continue
      lassign [$box getViaXY] x y
      foreach shape [$via getBoxes] {
        if {[[$shape getTechLayer] getName] ne "TopVia2"} continue
        set cx [expr {$x + ([$shape xMin] + [$shape xMax]) / 2}]
        set cy [expr {$y + ([$shape yMin] + [$shape yMax]) / 2}]
        dict lappend bins [grid_cut_bin $cx $cy] [list $cx $cy]
      }
    }
  }
  set ::grid_cuts($net) $bins
}

proc grid_cut_clear {net x y pitch} {
  set size [grid_dbu 10.0]
  for {set dx -1} {$dx <= 1} {incr dx} {
    for {set dy -1} {$dy <= 1} {incr dy} {
      set bin [grid_cut_bin [expr {$x + $dx * $size}] [expr {$y + $dy * $size}]]
      if {![dict exists $::grid_cuts($net) $bin]} continue
      foreach centre [dict get $::grid_cuts($net) $bin] {
        if {abs([lindex $centre 0] - $x) < $pitch && abs([lindex $centre 1] - $y) < $pitch} {
          return 0
        }
      }
    }
  }
  return 1
}

# A TopVia2 array at 1.96 um, the cut's width and spacing, that keeps clear
# of the net's cuts already there, as the floorplan's arrays do.
proc grid_vias {swire box} {
  set via [[ord::get_db_tech] findVia TopVia2EWNS]
  set pitch [grid_dbu 1.96]
  set half [grid_dbu 0.95]
  set net [[$swire getNet] getName]
  set snap [grid_dbu 0.01]
  lassign $box x0 y0 x1 y1
  set count 0
  # cut centres on a 10 nm grid, so that every edge lies on the kit's 5 nm grid
  set first_x [expr {(($x0 + $half + $snap - 1) / $snap) * $snap}]
  set first_y [expr {(($y0 + $half + $snap - 1) / $snap) * $snap}]
  for {set x $first_x} {$x <= $x1 - $half} {incr x $pitch} {
    for {set y $first_y} {$y <= $y1 - $half} {incr y $pitch} {
      if {[grid_cut_clear $net $x $y $pitch]} {
        odb::dbSBox_create $swire $via $x $y STRIPE
        dict lappend ::grid_cuts($net) [grid_cut_bin $x $y] [list $x $y]
        incr count
      }
    }
  }
  return $count
}

# TopMetal2 of the other net within a band, as x spans
proc grid_blocking {net y0 y1} {
  set spans {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      if {[$box yMax] <= $y0 || [$box yMin] >= $y1} continue
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  return $spans
}

proc grid_free_spans {x0 x1 blocking clearance} {
  set spans [list [list $x0 $x1]]
  foreach span $blocking {
    lassign $span a0 a1
    set a0 [expr {$a0 - $clearance}]
    set a1 [expr {$a1 + $clearance}]
    set next {}
    foreach free $spans {
      lassign $free c0 c1
      if {$a1 <= $c0 || $a0 >= $c1} {
        lappend next $free
        continue
      }
      if {$a0 > $c0} { lappend next [list $c0 $a0] }
      if {$a1 < $c1} { lappend next [list $a1 $c1] }
    }
    set spans $next
  }
  return $spans
}

proc supply_grid_additions {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set topmetal2 [$tech findLayer TopMetal2]
  set spacing [grid_dbu $::grid_strap_spacing]
  set growth [grid_dbu $::grid_strap_growth]
  set widest [grid_dbu $::grid_strap_widest]
  set clearance [grid_dbu $::grid_region_clearance]
  set edge [grid_dbu $::grid_edge_clearance]
  set zone [grid_dbu $::grid_edge_zone]
  set snap [grid_dbu 0.01]
  set regions [grid_regions]
  set straps [grid_straps]
  foreach net {VDD VSS} {
    grid_read_cuts $net
  }
  set ::grid_signal_boxes [grid_signal_topmetal1]
  set taps [grid_taps]
  set straps [grid_straps]
  foreach net {VDD VSS} {
    set below($net) [grid_topmetal1 $net]
  }

  # new pieces of each strap
  set pieces {}
  set last [expr {[llength $straps] - 1}]
  for {set index 0} {$index <= $last} {incr index} {
    lassign [lindex $straps $index] net x0 y0 x1 y1
    set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
    set region {}
    foreach candidate $regions {
      if {$y0 >= [lindex $candidate 0] && $y1 <= [lindex $candidate 1]} {
        set region $candidate
      }
    }
    set near_edge [expr {$y0 < $zone || $y1 > [$die yMax] - $zone}]
    set room [expr {$widest - ($y1 - $y0)}]

    # the outermost strap reaches towards the die edge
    if {$index == 0 || $index == $last} {
      set outward [expr {$index == 0 ? $y0 - $edge : [$die yMax] - $edge - $y1}]
      set step [expr {min($outward, $room)}]
      set step [expr {($step / $snap) * $snap}]
      if {$step > $spacing} {
        set band [expr {$index == 0 ? [list [expr {$y0 - $step}] $y0] : [list $y1 [expr {$y1 + $step}]]}]
        lassign $band b0 b1
        foreach span [grid_free_spans $x0 $x1 [grid_blocking $other $b0 $b1] [grid_dbu 2.0]] {
          lappend pieces [list $net [lindex $span 0] $b0 [lindex $span 1] $b1]
        }
        set room [expr {$room - $step}]
      }
    }

    foreach side {above below} {
      set neighbour [expr {$side eq "above" ? $index + 1 : $index - 1}]
      if {$neighbour < 0 || $neighbour > $last} continue
      lassign [lindex $straps $neighbour] neighbour_net - n0 - n1
      set gap [expr {$side eq "above" ? $n0 - $y1 : $y0 - $n1}]
      if {$neighbour_net eq $net} {
        # towards a strap of the same net, up to the widest strap
        set step [expr {min($gap - $spacing, $room)}]
        set step [expr {($step / $snap) * $snap}]
      } else {
        # towards the other net, in the zones beside the die edges only
        if {$region eq {} || !$near_edge} continue
        set limit [expr {$side eq "above" ? [lindex $region 1] - $clearance - $y1 : $y0 - [lindex $region 0] - $clearance}]
        set step [expr {min($growth, ($gap - $spacing) / 2, $limit, $room)}]
        set step [expr {($step / $snap) * $snap}]
      }
      if {$gap <= 3 * $spacing || $step <= $spacing} continue
      set room [expr {$room - $step}]
      if {$side eq "above"} {
        lappend pieces [list $net $x0 $y1 $x1 [expr {$y1 + $step}]]
      } else {
        lappend pieces [list $net $x0 [expr {$y0 - $step}] $x1 $y0]
      }
    }
  }

  set area 0
  set cuts 0
  foreach piece $pieces {
    lassign $piece net a0 b0 a1 b1
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    odb::dbSBox_create $swire $topmetal2 $a0 $b0 $a1 $b1 STRIPE
    set area [expr {$area + double($a1 - $a0) * ($b1 - $b0)}]
    foreach column $below($net) {
      lassign $column c0 d0 c1 d1
      set box [list [expr {max($a0, $c0)}] [expr {max($b0, $d0)}] [expr {min($a1, $c1)}] [expr {min($b1, $d1)}]]
      if {[lindex $box 2] - [lindex $box 0] < [grid_dbu 1.9] || [lindex $box 3] - [lindex $box 1] < [grid_dbu 1.9]} continue
      incr cuts [grid_vias $swire $box]
    }
  }
  set fraction [expr {100.0 * $area / (double([$die dx]) * [$die dy])}]
  lassign [grid_plates] plate_count plate_fraction plate_cuts
  lassign $taps tap_count tap_cuts
  return [format "%d inner taps widened (%d TopVia2 cuts), %d TopMetal2 strap pieces (%.1f%% of the die, %d cuts), %d TopMetal1 edge plates (%.1f%% of the die, %d cuts)" \
    $tap_count $tap_cuts [llength $pieces] $fraction $cuts $plate_count $plate_fraction $plate_cuts]
}

# TopMetal1 of signal wires, as boxes grown by about half a wide wire. A via
# is taken as a square on both its layers.
proc grid_signal_topmetal1 {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set topmetal1 [$tech findLayer TopMetal1]
  set half [grid_dbu 1.5]
  set boxes {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer NULL
    set last {}
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
          $::odb::dbWireDecoder_VWIRE]} {
        set layer [$decoder getLayer]
        set last {}
      } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [expr {$op == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {$last ne {} && $layer ne "NULL" && [$layer getName] eq "TopMetal1"} {
          lassign $last a b
          lassign $point c d
          lappend boxes [list [expr {min($a, $c) - $half}] [expr {min($b, $d) - $half}] \
            [expr {max($a, $c) + $half}] [expr {max($b, $d) + $half}]]
        }
        set last $point
      } elseif {$op == $::odb::dbWireDecoder_TECH_VIA || $op == $::odb::dbWireDecoder_VIA} {
        if {$op == $::odb::dbWireDecoder_TECH_VIA} {
          set via [$decoder getTechVia]
        } else {
          set via [$decoder getVia]
        }
        set bottom [$via getBottomLayer]
        set top [$via getTopLayer]
        if {$last ne {} && ([$bottom getName] eq "TopMetal1" || [$top getName] eq "TopMetal1")} {
          lassign $last a b
          lappend boxes [list [expr {$a - 2 * $half}] [expr {$b - 2 * $half}] [expr {$a + 2 * $half}] [expr {$b + 2 * $half}]]
        }
        if {$layer ne "NULL" && [$layer getName] eq [$bottom getName]} {
          set layer $top
        } else {
          set layer $bottom
        }
      }
    }
  }
  return $boxes
}

# x spans of a band that keep clear of boxes
proc grid_clear_spans {x0 x1 y0 y1 boxes clearance} {
  set blocking {}
  foreach box $boxes {
    lassign $box a0 b0 a1 b1
    if {$b1 + $clearance <= $y0 || $b0 - $clearance >= $y1} continue
    lappend blocking [list $a0 $a1]
  }
  return [grid_free_spans $x0 $x1 $blocking $clearance]
}

proc grid_other_topmetal1 {net} {
  set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
  return [concat [grid_topmetal1 $other] $::grid_signal_boxes]
}

proc grid_supply_box {net layer shape} {
  set swire [odb::dbSWire_create [[ord::get_db_block] findNet $net] ROUTED]
  odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] {*}$shape STRIPE
  return $swire
}

proc grid_overlap {a b} {
  lassign $a a0 b0 a1 b1
  lassign $b c0 d0 c1 d1
  set box [list [expr {max($a0, $c0)}] [expr {max($b0, $d0)}] [expr {min($a1, $c1)}] [expr {min($b1, $d1)}]]
  if {[lindex $box 2] - [lindex $box 0] < [grid_dbu 1.9] || [lindex $box 3] - [lindex $box 1] < [grid_dbu 1.9]} {
    return {}
  }
  return $box
}

# A tap of the net whose margin strap lies inside reaches it through a
# TopMetal1 riser under the other strap, with a TopVia2 array at each end.
# The tap's own array of 45 cuts drops about 1.8 mV at a north tap. The
# riser and the tap's TopMetal2 grow along the die edge, away from the other
# net's tap, up to the nearest TopMetal1 of another net.
proc grid_taps {} {
  set block [ord::get_db_block]
  set reach [grid_dbu $::grid_tap_reach]
  set widest [grid_dbu $::grid_strap_widest]
  set clearance [grid_dbu 2.0]
  set straps [grid_straps]
  set taps 0
  set cuts 0
  foreach net {VDD VSS} {
    set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
    set own_tm1 [grid_topmetal1 $net]
    foreach pin [[$block findBTerm $net] getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal2"} continue
        set tap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lassign $tap p0 q0 p1 q1
        # an outer tap joins its strap in TopMetal2
        set outer 0
        foreach shape [grid_tm2_boxes $net] {
          lassign $shape c0 d0 c1 d1
          if {$c0 < $p1 && $c1 > $p0 && $d0 < $q1 && $d1 > $q0 && ($d0 < $q0 || $d1 > $q1)} {
            set outer 1
          }
        }
        if {$outer} continue
        set riser {}
        foreach column $own_tm1 {
          lassign $column c0 d0 c1 d1
          if {$c0 <= $p0 && $c1 >= $p1 && $d0 <= $q1 && $d1 >= $q0} {
            set riser $column
          }
        }
        if {$riser eq {}} {
          error "grid: the $net tap at [grid_um $p0] um has no TopMetal1 riser"
        }
        lassign $riser r0 t0 r1 t1
        set inner {}
        foreach strap $straps {
          lassign $strap strap_net - s0 - s1
          if {$strap_net eq $net && $s0 < $t1 && $s1 > $t0} {
            set inner $strap
          }
        }
        if {$inner eq {}} {
          error "grid: the $net riser at [grid_um $p0] um meets no strap of its net"
        }
        # away from the other net's tap beside it
        set east 1
        foreach other_pin [[$block findBTerm $other] getBPins] {
          foreach other_box [$other_pin getBoxes] {
            if {abs([$other_box xMin] - $p1) < [grid_dbu 10.0]} {
              set east 0
            }
          }
        }
        set span [expr {$east ? [list $r1 [expr {$r1 + $reach}]] : [list [expr {$r0 - $reach}] $r0]}]
        set free [grid_clear_spans {*}$span $t0 $t1 [grid_other_topmetal1 $net] $clearance]
        set best {}
        foreach candidate $free {
          if {($east && [lindex $candidate 0] == $r1) || (!$east && [lindex $candidate 1] == $r0)} {
            set best $candidate
          }
        }
        if {$best eq {}} continue
        # The new riser stands apart from the old one, since TopMetal1 wider
        # than 30 um needs slits (Slt.c.TM1). The tap's TopMetal2 joins them.
        lassign $best e0 e1
        if {$east} {
          set e0 [expr {$e0 + $clearance}]
          set e1 [expr {min($e1, $e0 + $widest)}]
          set edge_box [list $r1 $q0 $e1 $q1]
        } else {
          set e1 [expr {$e1 - $clearance}]
          set e0 [expr {max($e0, $e1 - $widest)}]
          set edge_box [list $e0 $q0 $r0 $q1]
        }
        if {$e1 - $e0 < [grid_dbu 4.0]} continue
        set riser_box [list $e0 $t0 $e1 $t1]
        set swire [grid_supply_box $net TopMetal1 $riser_box]
        set free [grid_clear_spans [lindex $edge_box 0] [lindex $edge_box 2] $q0 $q1 [grid_tm2_boxes $other] $clearance]
        foreach piece $free {
          set shape [list [lindex $piece 0] $q0 [lindex $piece 1] $q1]
          odb::dbSBox_create $swire [[ord::get_db_tech] findLayer TopMetal2] {*}$shape STRIPE
          set under [grid_overlap $shape $riser_box]
          if {$under ne {}} {
            incr cuts [grid_vias $swire $under]
          }
        }
        lassign $inner - - s0 - s1
        set under [grid_overlap [list $e0 $s0 $e1 $s1] $riser_box]
        if {$under ne {}} {
          incr cuts [grid_vias $swire $under]
        }
        incr taps
      }
    }
  }
  return [list $taps $cuts]
}

proc grid_tm2_boxes {net} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach pin [[[ord::get_db_block] findBTerm $net] getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# Under each outermost margin strap, between the die edge and the
# partitions, TopMetal1 of the same net runs beside it wherever no other
# TopMetal1 stands, joined to it by TopVia2 along its length, so that the
# taps' current spreads along the die edge in both layers.
proc grid_plates {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set clearance [grid_dbu 2.0]
  set edge [grid_dbu $::grid_edge_clearance]
  set straps [grid_straps]
  set south_edge [lindex [lindex [grid_regions] 0] 0]
  set north_edge [lindex [lindex [grid_regions] 2] 1]
  set plates 0
  set area 0
  set cuts 0
  foreach strap [list [lindex $straps 0] [lindex $straps end]] limit [list $south_edge $north_edge] {
    lassign $strap net - y0 - y1
    # the strap with its growth towards the die edge
    set top [expr {$limit == $south_edge}]
    set band [expr {$top ? [list $edge [expr {min($y1, $limit - $clearance)}]] : [list [expr {max($y0, $limit + $clearance)}] [expr {[$die yMax] - $edge}]]}]
    lassign $band b0 b1
    foreach span [grid_clear_spans $edge [expr {[$die xMax] - $edge}] $b0 $b1 [grid_other_topmetal1 $net] $clearance] {
      lassign $span a0 a1
      if {$a1 - $a0 < [grid_dbu 4.0]} continue
      set swire [grid_supply_box $net TopMetal1 [list $a0 $b0 $a1 $b1]]
      set area [expr {$area + double($a1 - $a0) * ($b1 - $b0)}]
      foreach box [grid_tm2_boxes $net] {
        set under [grid_overlap $box [list $a0 $b0 $a1 $b1]]
        if {$under ne {}} {
          incr cuts [grid_vias $swire $under]
        }
      }
      incr plates
    }
  }
  return [list $plates [expr {100.0 * $area / (double([$die dx]) * [$die dy])}] $cuts]
}
