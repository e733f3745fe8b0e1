# Top level floorplan: four partitions around the spine, logs at its west end

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
set site_width 0.48
set row_height 3.78
proc snap_x {value} { expr {round($value / $::site_width) * $::site_width} }
proc snap_y {value} { expr {round($value / $::row_height) * $::row_height} }

# The partitions find their corner from the band index that the top ties to
# their band_index pins: bands 0 and 1 west, even bands north, pins to the spine.
proc tie_value {iterm} {
  set net [$iterm getNet]
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    switch -glob [[[$driver getInst] getMaster] getName] {
      sg13g2_tiehi { return 1 }
      sg13g2_tielo { return 0 }
    }
  }
  error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not tied"
}
set partitions {}
set logs {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "tds_band"} {
    set band [expr {[tie_value [$inst findITerm {band_index[0]}]] + 2 * [tie_value [$inst findITerm {band_index[1]}]]}]
    dict set partitions $band $inst
  } elseif {[$master isBlock]} {
    dict set logs [$inst getName] $inst
  }
}
if {[lsort [dict keys $partitions]] ne {0 1 2 3}} {
  error "expected partitions for bands 0 to 3, found [dict keys $partitions]"
}
set logs [lmap name [lsort -dictionary [dict keys $logs]] { dict get $logs $name }]
if {[llength $logs] != 2} {
  error "expected two position logs, found [llength $logs]"
}

# die from the partition size
set partition_master [[dict get $partitions 0] getMaster]
set partition_width [um [$partition_master getWidth]]
set partition_height [um [$partition_master getHeight]]
set die_width [snap_x [expr {$west_margin + 2 * $partition_width + $channel_width + $east_margin}]]
set die_height [snap_y [expr {$south_margin + 2 * $partition_height + $spine_height + $north_margin}]]
puts [format "die %.2f x %.2f um around partitions of %.2f x %.2f um" \
  $die_width $die_height $partition_width $partition_height]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
make_kit_tracks

# partitions
set west_x [snap_x $west_margin]
set east_x [snap_x [expr {$west_margin + $partition_width + $channel_width}]]
set south_y [snap_y $south_margin]
set north_y [snap_y [expr {$south_margin + $partition_height + $spine_height}]]
set spine_bottom [expr {$south_y + $partition_height}]
set spine_top $north_y
set channel_x [expr {$west_x + $partition_width}]
dict for {band inst} $partitions {
  set east [expr {$band >= 2}]
  set south [expr {$band % 2}]
  set orientation [lindex {R0 MX MY R180} [expr {2 * $east + $south}]]
  set x [expr {$east ? $east_x : $west_x}]
  set y [expr {$south ? $south_y : $north_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# Position logs at the west end of the spine, row A's above row B's, both
# with their pins towards the spine's centre line.
set log_master [[lindex $logs 0] getMaster]
set log_height [um [$log_master getHeight]]
place_macro -macro_name [[lindex $logs 0] getName] -orientation R0 -exact \
  -location [list $west_x [expr {$spine_top - $log_halo - $log_height}]]
place_macro -macro_name [[lindex $logs 1] getName] -orientation MX -exact \
  -location [list $west_x [expr {$spine_bottom + $log_halo}]]

cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo

# The top's TopMetal1 straps run in pairs, VSS then VDD, at a pitch that
# centres one pair in the channel (see the power grid below), and a rail
# meets its net's strap only where it crosses it. The spine rows beside the
# logs start under the first pair east of the logs, so that both rails of
# each row are fed at their west end. From the logs' halo instead, 61 um
# west of that pair, the VSS rails were fed from one end only, and the spine
# row under log A with clock buffers at its west end read the top's worst
# static VSS drop, 10.7 mV, against 8.4 mV a few microns east.
set tm1_pair [expr {2 * $tm1_strap_width + $tm1_strap_spacing}]
set channel_centre [expr {($channel_x + $east_x) / 2}]
set tm1_offset [expr {fmod($channel_centre - ($tm1_strap_width + $tm1_strap_spacing) / 2, $tm1_strap_pitch)}]
set log_east [expr {$west_x + [um [$log_master getWidth]]}]
set pair_west [expr {$tm1_offset - $tm1_strap_width / 2}]
while {$pair_west < $log_east} {
  set pair_west [expr {$pair_west + $tm1_strap_pitch}]
}
set trimmed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [um [$box xMin]]
  if {[um [$box yMin]] < $spine_bottom || [um [$box yMax]] > $spine_top} continue
  if {$x0 < $log_east || $x0 >= $pair_west} continue
  set skip [expr {int(ceil(($pair_west - $x0) * $dbu / [$row getSpacing] - 1e-6))}]
  lassign [$row getOrigin] origin_x origin_y
  set fields [list [$row getName] [$row getSite] [expr {$origin_x + $skip * [$row getSpacing]}] $origin_y \
    [$row getOrient] [$row getDirection] [expr {[$row getSiteCount] - $skip}] [$row getSpacing]]
  odb::dbRow_destroy $row
  odb::dbRow_create $block {*}$fields
  incr trimmed
}
if {$trimmed == 0} {
  error "no spine row beside the logs starts west of the TopMetal1 pair at $pair_west um"
}
puts [format "%d spine rows beside the logs start at %.2f um, under the first TopMetal1 pair" $trimmed $pair_west]

# The rows beside the east partitions' outer edges go: no strap reaches
# them, and nothing placed there would serve the spine.
set east_end [expr {$east_x + $partition_width}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [um [$box yMin]]
  set y1 [um [$box yMax]]
  set in_spine [expr {$y0 >= $spine_bottom && $y1 <= $spine_top}]
  if {[um [$box xMin]] >= $east_end && !$in_spine && $y0 >= $south_y && $y1 <= $north_y + $partition_height} {
    odb::dbRow_destroy $row
  }
}

# The margins beside the partitions carry the north pins' wires down to the
# spine. Logic placed there by its pins crowded the spine's north-west corner,
# so their rows go too, except a pocket under the north pins for the port
# buffers. The channel keeps its rows for the clock's trunk.
# The pocket was 40 um tall until the repairs estimated wires as sign-off
# extracts them: its port buffers and their repeaters then filled 94% of its
# rows, and legalization failed on 12 of them. It is 80 um tall now.
set pocket_bottom [expr {$die_height - 80.0}]
# The west margin between the spine and the pocket keeps its rows too, under
# a soft blockage: global placement puts no logic there, and the repairs'
# buffers of the pocket's long nets can stand there. With no rows, those
# buffers and the pocket's hold and port buffers overfilled the pocket, and
# legalization failed on 60 to 357 cells after hold repair (runs
# top-route-21 to top-route-23).
set margin_rows_low $spine_top
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [um [$box xMin]]
  set x1 [um [$box xMax]]
  set y0 [um [$box yMin]]
  set y1 [um [$box yMax]]
  if {$y0 >= $spine_bottom && $y1 <= $spine_top} continue
  if {$x0 >= $channel_x && $x1 <= $east_x} continue
  # The north pins reach 0.72 um into the die on Metal2 and Metal4. The rail
  # along the die's top edge met the TopMetal1 straps of the west margin
  # through via stacks whose Metal2 pads covered three of those pins (VDD
  # shorts at y = 2634.6 um in sign-off's routing check and LVS of run
  # top-route-8). The pocket's top row goes, so that no rail runs along that
  # edge.
  if {$y0 >= $pocket_bottom && $x0 < $west_x && $y1 > $die_height - 1.0} {
    odb::dbRow_destroy $row
    continue
  }
  if {($y0 >= $pocket_bottom || ($y0 >= $margin_rows_low && $y1 <= $north_y + $partition_height))
      && $x0 < $west_x} {
    if {$x1 > $west_x} {
      set sites [expr {int(($west_x * $dbu - [$box xMin]) / [$row getSpacing])}]
      lassign [$row getOrigin] origin_x origin_y
      odb::dbRow_create $block [$row getName]_pocket [$row getSite] $origin_x $origin_y \
        [$row getOrient] [$row getDirection] $sites [$row getSpacing]
      odb::dbRow_destroy $row
    }
    continue
  }
  odb::dbRow_destroy $row
}

set margin_blockage [odb::dbBlockage_create $block 0 [expr {round($margin_rows_low * $dbu)}] \
  [expr {round($west_x * $dbu)}] [expr {round($pocket_bottom * $dbu)}]]
$margin_blockage setSoft

# pins by interface
proc port_names {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}
set_io_pin_constraint -pin_names [port_names {sen*}] -region left:$spine_bottom-$spine_top
set_io_pin_constraint -pin_names [port_names {out_*}] -region right:$spine_bottom-$spine_top
set_io_pin_constraint -pin_names [port_names {pos_* reg_*}] -region top:0-$north_pin_span
set_io_pin_constraint -pin_names [port_names {test_* clk rst_n}] \
  -region bottom:$channel_x-[expr {$channel_x + $channel_width}]

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# pdngen offsets give the centre of a pair's first strap. TopMetal1 pairs run
# at a pitch that centres one in the channel (tm1_offset, set above with the
# spine rows), which puts another in the west margin and short ones across
# the spine.

# TopMetal2: a narrow pair in each of the south and north margins, which the
# taps join, and wide pairs centred in slots over the partitions and the spine,
# so that none straddles a partition edge. Beside the margin straps the slots
# start the wide lines' spacing beyond the inner strap; each region keeps the
# count of slots that its full height holds.
set margin_offset [expr {$tap_depth + $margin_strap_spacing + $margin_strap_width / 2}]
set margin_zone [expr {$tap_depth + 2 * ($margin_strap_spacing + $margin_strap_width)}]
set margin_clear [expr {$margin_zone + $tm2_wide_spacing}]
set margin_pitch [expr {$die_height - 2 * $margin_offset - $margin_strap_width - $margin_strap_spacing}]
set wide_pair [expr {2 * $tm2_strap_width + $tm2_strap_spacing}]
set wide_regions [list [list $south_y $spine_bottom] [list $spine_bottom $spine_top] \
  [list $north_y [expr {$north_y + $partition_height}]]]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width -spacing $tm1_strap_spacing \
  -pitch $tm1_strap_pitch -offset $tm1_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $margin_strap_width -spacing $margin_strap_spacing \
  -pitch $margin_pitch -offset $margin_offset -number_of_straps 2
foreach region $wide_regions {
  lassign $region low high
  set slots [expr {max(1, round(($high - $low) / $tm2_strap_pitch))}]
  set low [expr {max($low, $margin_clear)}]
  set high [expr {min($high, $die_height - $margin_clear)}]
  set slot [expr {($high - $low) / $slots}]
  set first [expr {$low + ($slot - $wide_pair) / 2 + $tm2_strap_width / 2}]
  if {$slot < $wide_pair + $tm2_wide_spacing} {
    error "the TopMetal2 pairs from $low to $high um leave less than $tm2_wide_spacing um between them"
  }
  add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_strap_width -spacing $tm2_strap_spacing \
    -pitch [expr {round($slot / 0.005) * 0.005}] -offset [expr {round($first / 0.005) * 0.005}] \
    -number_of_straps $slots
}
# A rail meets a TopMetal1 strap through a stack of vias on Metal2 to
# Metal5. Across the strap's full 12 um each stack closed that width to
# vertical wires on every row, which is 28 um of every 100 um in the spine
# and the port buffers' pocket, where most of the router's markers were left
# (run top-route-7). Four columns of cuts carry a rail's share of the current
# (about 25 uA on average in the spine, about 0.5 mV at 20 ohms a cut) and
# leave the rest of the strap's width to the router.
set rail_via_columns 4
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# TopMetal1 straps of the top run in the columns that the partitions leave
# free, which are found from the partition's own TopMetal1 supply pins.
proc supply_columns {master} {
  set edges {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "TopMetal1"} {
          lappend edges [list [um [$box xMin]] [um [$box xMax]]]
        }
      }
    }
  }
  return [lsort -real -index 0 $edges]
}
set taken [supply_columns $partition_master]
set gaps {}
foreach left [lrange $taken 0 end-1] right [lrange $taken 1 end] {
  if {[lindex $right 0] - [lindex $left 1] >= $tm1_pair + 2 * $tm1_strap_spacing} {
    lappend gaps [list [lindex $left 1] [lindex $right 0]]
  }
}
if {[llength $gaps] < 2} {
  error "the partition leaves no TopMetal1 columns for the top's straps"
}
set gap_pitch [expr {[lindex $gaps 1 0] - [lindex $gaps 0 0]}]
set gap_offset [expr {[lindex $gaps 0 0] + ([lindex $gaps 0 1] - [lindex $gaps 0 0] - $tm1_pair) / 2}]
set gap_offset [expr {round($gap_offset / 0.005) * 0.005}]
puts [format "%d free TopMetal1 columns per partition at a pitch of %.2f um" [llength $gaps] $gap_pitch]

define_pdn_grid -name partitions -macro -cells [$partition_master getName] -voltage_domains CORE -halo 0
add_pdn_stripe -grid partitions -layer TopMetal1 -width $tm1_strap_width -spacing $tm1_strap_spacing \
  -pitch $gap_pitch -offset $gap_offset -number_of_straps [llength $gaps]
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# The logs' supply pins run upright on Metal4 and meet Metal5 straps.
set log_pitch [expr {$m5_strap_rows * $row_height}]
# The core grid keeps out of a halo around each log. At the logs' 10 um it
# also kept the via stacks off the rails of the rows beside the logs, which
# start 5 um from them, so those rails were fed only from the ends of the logs
# (51 mV on VDD in the merged analysis of run top-route-7, 14.8 mV in
# sign-off's). The grid's halo stops short of those rows' rails.
set log_grid_halo [expr {$partition_halo - 1.0}]
define_pdn_grid -name logs -macro -cells [$log_master getName] -voltage_domains CORE -halo $log_grid_halo
add_pdn_stripe -grid logs -layer Metal5 -width $m5_strap_width -pitch $log_pitch \
  -spacing [expr {$log_pitch / 2 - $m5_strap_width}] -offset 2.0
add_pdn_connect -grid logs -layers {Metal4 Metal5}
add_pdn_connect -grid logs -layers {Metal5 TopMetal1}
pdngen -dont_add_pins

# Supply taps: five TopMetal2 pins a rail on the die edge, VDD beside VSS,
# three on the south edge and two on the north. The net whose margin strap
# lies outermost reaches it in TopMetal2; the other net crosses under that
# strap in TopMetal1.
proc supply_boxes {net layer} {
  set boxes {}
  foreach swire [[$::block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

# TopVia2 arrays at 1.96 um, the cut's width and spacing. A cut that would
# come closer than that to a TopVia2 cut already on the net is left out: two
# arrays on different grids over one crossing broke the cut width and
# spacing rules at the taps of run top-route-7 (TV2.a, TV2.b 24 each), and
# at the spine ends of the partition columns of run top-route-8, where the
# spine's own straps cross the same strap through pdngen's arrays (TV2.a
# 1,784, TV2.b 6,536). Cuts are read from single vias and from the arrays
# that pdngen generates alike.
proc topvia2_bin {x y} {
  set size [expr {round(10.0 * $::dbu)}]
  return "[expr {$x / $size}],[expr {$y / $size}]"
}
# Cut centres by 10 um bin, for each net, read once and kept up to date.
proc topvia2_cuts {net} {
  set name [$net getName]
  if {[info exists ::topvia2_bins($name)]} {
    return
  }
  set bins [dict create]
  foreach swire [$net getSWires] {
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
        dict lappend bins [topvia2_bin $cx $cy] [list $cx $cy]
      }
    }
  }
  set ::topvia2_bins($name) $bins
}

proc topvia2_clear {name x y pitch} {
  for {set dx -1} {$dx <= 1} {incr dx} {
    for {set dy -1} {$dy <= 1} {incr dy} {
      set bin [topvia2_bin [expr {$x + $dx * round(10.0 * $::dbu)}] [expr {$y + $dy * round(10.0 * $::dbu)}]]
      if {![dict exists $::topvia2_bins($name) $bin]} continue
      foreach centre [dict get $::topvia2_bins($name) $bin] {
        if {abs([lindex $centre 0] - $x) < $pitch && abs([lindex $centre 1] - $y) < $pitch} {
          return 0
        }
      }
    }
  }
  return 1
}

proc add_vias {swire box} {
  set via [[ord::get_db_tech] findVia TopVia2EWNS]
  set pitch [expr {round(1.96 * $::dbu)}]
  set half [expr {round(0.95 * $::dbu)}]
  set net [$swire getNet]
  topvia2_cuts $net
  set name [$net getName]
  lassign $box x0 y0 x1 y1
  for {set x [expr {$x0 + $half}]} {$x <= $x1 - $half} {incr x $pitch} {
    for {set y [expr {$y0 + $half}]} {$y <= $y1 - $half} {incr y $pitch} {
      if {[topvia2_clear $name $x $y $pitch]} {
        odb::dbSBox_create $swire $via $x $y STRIPE
        dict lappend ::topvia2_bins($name) [topvia2_bin $x $y] [list $x $y]
      }
    }
  }
}

# The columns over the partitions end at the partitions' edges, so that the
# margin straps, which the taps feed, reached them only through the channel
# and west margin pairs (87 mV of drop at 1.25 times peak power). Each column
# over a south or north partition continues across its margin to the strap of
# its own net, unless a strap of the other net is in the way.
# Over a mirrored partition the core grid's TopMetal1 pairs in the margin
# fall on the columns of the other net. Those short pieces feed only the
# margin's few rows, which their neighbours of the same net also reach, so
# they give way to the columns, with the via stacks under them.
proc clear_margin {net stub partition} {
  lassign $stub x0 y0 x1 y1
  set blocking {}
  foreach swire [[$::block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        if {[$box yMin] < [$partition yMax] && [$box yMax] > [$partition yMin]} {
          return 0
        }
        lappend blocking $box
      }
    }
  }
  foreach piece $blocking {
    lassign [list [$piece xMin] [$piece yMin] [$piece xMax] [$piece yMax]] a0 b0 a1 b1
    foreach swire [[$::block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMin] >= $a0 && [$box xMax] <= $a1 && [$box yMin] >= $b0 && [$box yMax] <= $b1} {
          odb::dbSBox_destroy $box
        }
      }
    }
    incr ::cleared
  }
  return 1
}

set tech [ord::get_db_tech]
set tm1 [$tech findLayer TopMetal1]
set cleared 0
set stubs 0
set blocked 0
foreach band [dict keys $partitions] {
  set box [[dict get $partitions $band] getBBox]
  set south [expr {$band % 2}]
  foreach net {VDD VSS} {
    set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
    set margin_straps {}
    foreach strap [supply_boxes $net TopMetal2] {
      lassign $strap - y0 - y1
      if {($south && $y1 <= round($margin_zone * $dbu)) || (!$south && $y0 >= round(($die_height - $margin_zone) * $dbu))} {
        lappend margin_straps $strap
      }
    }
    if {[llength $margin_straps] != 1} {
      error "expected one $net margin strap beside [[dict get $partitions $band] getName]"
    }
    lassign [lindex $margin_straps 0] - m0 - m1
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    foreach column [supply_boxes $net TopMetal1] {
      lassign $column x0 y0 x1 y1
      if {$x0 < [$box xMin] || $x1 > [$box xMax] || $y1 - $y0 < 0.9 * [$box getDY]} continue
      if {$y0 > [$box yMax] || $y1 < [$box yMin]} continue
      # the inner strap lies partly over the partition, across the column's end
      set stub [expr {$south ? [list $x0 $m0 $x1 [expr {max($y0, $m1)}]] : [list $x0 [expr {min($y1, $m0)}] $x1 $m1]}]
      if {![clear_margin $other $stub $box]} {
        incr blocked
        continue
      }
      odb::dbSBox_create $swire $tm1 {*}$stub STRIPE
      add_vias $swire [list $x0 $m0 $x1 $m1]
      incr stubs
    }
  }
}
puts "$stubs partition columns joined to the margin straps, $blocked blocked, $cleared margin pieces cleared"
if {$stubs == 0} {
  error "no partition column reaches a margin strap"
}

# At the spine's side the columns end at the last TopMetal2 strap over their
# partition, about 46 um short of the spine's first strap, so the spine drew
# all its current through the channel and west margin pairs: sign-off read
# 17.8 mV on VSS and 14.8 mV on VDD there (run top-route-7), worst at the
# spine's east end, against 9.6 mV. Each column continues into the spine to
# the nearest strap of its own net. Where a TopMetal1 strap of the other net
# stands within spine_stub_clearance, the stub narrows to the widest part of
# the column clear of it. Where that is under spine_stub_min_width, as over
# the mirrored partitions, whose columns of one net fall on the spine's
# straps of the other, a bridge below the other net's strap joins the column
# to the nearest spine strap of its own net instead.
set spine_stub_clearance [expr {round(2.0 * $dbu)}]
set spine_stub_min_width [expr {round(6.0 * $dbu)}]
proc clear_span {x0 x1 y0 y1 keep_out} {
  set spans [list [list $x0 $x1]]
  foreach box $keep_out {
    lassign $box a0 b0 a1 b1
    if {$b0 >= $y1 || $b1 <= $y0} continue
    set next {}
    foreach span $spans {
      lassign $span c0 c1
      if {$a1 <= $c0 || $a0 >= $c1} {
        lappend next $span
        continue
      }
      if {$a0 > $c0} { lappend next [list $c0 $a0] }
      if {$a1 < $c1} { lappend next [list $a1 $c1] }
    }
    set spans $next
  }
  set best {}
  foreach span $spans {
    if {$best eq {} || [lindex $span 1] - [lindex $span 0] > [lindex $best 1] - [lindex $best 0]} {
      set best $span
    }
  }
  return $best
}
set spine_stubs 0
set spine_bridges 0
set spine_blocked 0
set spine_bridge_overlap [expr {round(1.5 * $dbu)}]
set spine_bridge_reach [expr {round(40.0 * $dbu)}]
proc spine_bridge {net column south keep_out} {
  lassign $column x0 y0 x1 y1
  set best {}
  foreach strap [supply_boxes $net TopMetal1] {
    lassign $strap a0 b0 a1 b1
    if {$a1 < $x0 - $::spine_bridge_reach || $a0 > $x1 + $::spine_bridge_reach} continue
    if {$south} {
      if {$b0 <= $y1 || $b0 > $y1 + $::spine_bridge_reach} continue
      set bridge [list [expr {min($x0, $a0)}] $y1 [expr {max($x1, $a1)}] [expr {$b0 + $::spine_bridge_overlap}]]
    } else {
      if {$b1 >= $y0 || $b1 < $y0 - $::spine_bridge_reach} continue
      set bridge [list [expr {min($x0, $a0)}] [expr {$b1 - $::spine_bridge_overlap}] [expr {max($x1, $a1)}] $y0]
    }
    if {[overlaps $bridge $keep_out]} continue
    if {$best eq {} || [lindex $bridge 2] - [lindex $bridge 0] < [lindex $best 2] - [lindex $best 0]} {
      set best $bridge
    }
  }
  return $best
}
foreach band [dict keys $partitions] {
  set box [[dict get $partitions $band] getBBox]
  set south [expr {$band % 2}]
  foreach net {VDD VSS} {
    set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
    set nearest {}
    foreach strap [supply_boxes $net TopMetal2] {
      lassign $strap - y0 - y1
      if {$south && $y0 >= [$box yMax] && ($nearest eq {} || $y0 < [lindex $nearest 1])} {
        set nearest $strap
      } elseif {!$south && $y1 <= [$box yMin] && ($nearest eq {} || $y1 > [lindex $nearest 3])} {
        set nearest $strap
      }
    }
    if {$nearest eq {}} {
      error "no $net strap in the spine beside [[dict get $partitions $band] getName]"
    }
    lassign $nearest - s0 - s1
    set keep_out {}
    foreach shape [supply_boxes $other TopMetal1] {
      lassign $shape a0 b0 a1 b1
      lappend keep_out [list [expr {$a0 - $spine_stub_clearance}] [expr {$b0 - $spine_stub_clearance}] \
        [expr {$a1 + $spine_stub_clearance}] [expr {$b1 + $spine_stub_clearance}]]
    }
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    set before [list $spine_stubs $spine_bridges $spine_blocked]
    foreach column [supply_boxes $net TopMetal1] {
      lassign $column x0 y0 x1 y1
      if {$x0 < [$box xMin] || $x1 > [$box xMax] || $y1 - $y0 < 0.9 * [$box getDY]} continue
      if {$y0 > [$box yMax] || $y1 < [$box yMin]} continue
      lassign [expr {$south ? [list $y1 $s1] : [list $s0 $y0]}] b0 b1
      set span [clear_span $x0 $x1 $b0 $b1 $keep_out]
      if {$span eq {} || [lindex $span 1] - [lindex $span 0] < $spine_stub_min_width} {
        set bridge [spine_bridge $net $column $south $keep_out]
        if {$bridge eq {}} {
          incr spine_blocked
        } else {
          odb::dbSBox_create $swire $tm1 {*}$bridge STRIPE
          incr spine_bridges
        }
        continue
      }
      lassign $span c0 c1
      odb::dbSBox_create $swire $tm1 $c0 $b0 $c1 $b1 STRIPE
      add_vias $swire [list $c0 $s0 $c1 $s1]
      incr spine_stubs
    }
    puts [format "%s %s: %d columns joined to the spine's straps, %d bridged to its columns, %d blocked" \
      [[dict get $partitions $band] getName] $net [expr {$spine_stubs - [lindex $before 0]}] \
      [expr {$spine_bridges - [lindex $before 1]}] [expr {$spine_blocked - [lindex $before 2]}]]
  }
}
puts "$spine_stubs partition columns joined to the spine's straps, $spine_bridges bridged, $spine_blocked blocked"
if {$spine_blocked > 0} {
  error "$spine_blocked partition columns reach no supply shape in the spine"
}

set tm2 [$tech findLayer TopMetal2]
foreach net {VDD VSS} type {POWER GROUND} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create [$block findNet $net] $net]
  }
  $bterm setSigType $type
  $bterm setIoType INOUT
  $bterm setSpecial
  dict set tap_terms $net $bterm
  dict set tap_wires $net [odb::dbSWire_create [$block findNet $net] ROUTED]
}

# Shapes of a VDD and VSS tap pair centred at x: the outer net reaches its
# strap in TopMetal2, the inner one through a TopMetal1 stub under it.
proc tap_shapes {centre} {
  global gap width depth die_top edge outer_net outer_strap inner_strap
  set shapes {}
  foreach net {VDD VSS} x0 [list [expr {$centre - $gap / 2 - $width}] [expr {$centre + $gap / 2}]] {
    set x1 [expr {$x0 + $width}]
    set pin [expr {$edge eq "bottom" ? [list $x0 0 $x1 $depth] : [list $x0 [expr {$die_top - $depth}] $x1 $die_top]}]
    set strap [expr {$net eq $outer_net ? $outer_strap : $inner_strap}]
    lassign $strap - s0 - s1
    set reach [expr {$edge eq "bottom" ? [list $x0 0 $x1 $s1] : [list $x0 $s0 $x1 $die_top]}]
    if {$net eq $outer_net} {
      lappend shapes $net [list $pin [list TopMetal2 $reach] {}]
    } else {
      lappend shapes $net [list $pin [list TopMetal2 $pin TopMetal1 $reach] [list $x0 $s0 $x1 $s1]]
    }
  }
  return $shapes
}

# The partitions' own supply pins on TopMetal1, placed, by net
proc partition_supply_boxes {net} {
  set boxes {}
  foreach inst [dict values $::partitions] {
    lassign [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]] x0 y0 x1 y1
    set orient [$inst getOrient]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getName] ne $net} continue
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
          set a0 [$box xMin]
          set a1 [$box xMax]
          set b0 [$box yMin]
          set b1 [$box yMax]
          if {$orient in {MY R180}} {
            lassign [list [expr {$x1 - $a1}] [expr {$x1 - $a0}]] u0 u1
          } else {
            lassign [list [expr {$x0 + $a0}] [expr {$x0 + $a1}]] u0 u1
          }
          if {$orient in {MX R180}} {
            lassign [list [expr {$y1 - $b1}] [expr {$y1 - $b0}]] v0 v1
          } else {
            lassign [list [expr {$y0 + $b0}] [expr {$y0 + $b1}]] v0 v1
          }
          lappend boxes [list $u0 $v0 $u1 $v1]
        }
      }
    }
  }
  return $boxes
}
set partition_tm1 [dict create VDD [partition_supply_boxes VDD] VSS [partition_supply_boxes VSS]]

# A tap's shapes keep the layer's spacing from the other net: a tap that
# only avoided overlap stood 0.24 um from a column's stub of the other net
# (TM1.b at three taps of run top-route-7). The inner strap lies over the
# partitions' edge, so the inner tap's TopMetal1 also keeps clear of the
# partitions' own TopMetal1 of the other net, which it shorted at 40 um
# (run top-route-11). From the shapes of its own net, the top's and the
# partitions', it either overlaps them or keeps the spacing.
proc tap_conflicts {shapes} {
  foreach {net shape} $shapes {
    set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
    foreach {layer box} [lindex $shape 1] {
      set spacing [expr {round([[[ord::get_db_tech] findLayer $layer] getSpacing])}]
      lassign $box x0 y0 x1 y1
      set halo [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
      if {[overlaps $halo [supply_boxes $other $layer]]} {
        return 1
      }
      # Shapes of its own net are merged when they overlap, and otherwise
      # need the spacing as well: the 5/6 south tap's TopMetal1 stood 1.6 um
      # from a VDD column of the grid (TM1.b on runs top-route-11 and 12).
      foreach own [supply_boxes $net $layer] {
        if {[overlaps $halo [list $own]] && ![overlaps $box [list $own]]} {
          return 1
        }
      }
      if {$layer ne "TopMetal1"} continue
      if {[overlaps $halo [dict get $::partition_tm1 $other]]} {
        return 1
      }
      foreach own [dict get $::partition_tm1 $net] {
        if {[overlaps $halo [list $own]] && ![overlaps $box [list $own]]} {
          return 1
        }
      }
    }
  }
  return 0
}

set die_top [expr {round($die_height * $dbu)}]
set depth [expr {round($tap_depth * $dbu)}]
set width [expr {round($tap_width * $dbu)}]
set gap [expr {round($margin_strap_spacing * $dbu)}]
foreach {edge fractions} {bottom {1 6 1 2 5 6} top {1 4 3 4}} {
  # margin straps at this edge, outermost first
  set margin {}
  foreach net {VDD VSS} {
    foreach box [supply_boxes $net TopMetal2] {
      lassign $box x0 y0 x1 y1
      if {($edge eq "bottom" && $y1 <= round($margin_zone * $dbu)) ||
          ($edge eq "top" && $y0 >= round(($die_height - $margin_zone) * $dbu))} {
        lappend margin [list [expr {$edge eq "bottom" ? $y0 : $die_top - $y1}] $net $box]
      }
    }
  }
  set margin [lsort -integer -index 0 $margin]
  if {[llength $margin] != 2 || [lindex $margin 0 1] eq [lindex $margin 1 1]} {
    error "expected one strap of each net in the $edge margin"
  }
  lassign [lindex $margin 0] - outer_net outer_strap
  lassign [lindex $margin 1] - inner_net inner_strap


  foreach {numerator denominator} $fractions {
    set nominal [expr {round($die_width * $dbu * $numerator / $denominator)}]
    set found 0
    for {set step 0} {$step <= round($tm1_strap_pitch * $dbu) && !$found} {incr step [expr {round($dbu)}]} {
      foreach centre [list [expr {$nominal + $step}] [expr {$nominal - $step}]] {
        set shapes [tap_shapes $centre]
        if {![tap_conflicts $shapes]} {
          set found 1
          break
        }
      }
    }
    if {!$found} {
      error "no room for the taps near [expr {$nominal / $dbu}] um on the $edge edge"
    }
    puts [format "taps on the %s edge at %.1f um, %.1f um from %d/%d of the width" \
      $edge [expr {$centre / $dbu}] [expr {($centre - $nominal) / $dbu}] $numerator $denominator]
    foreach {net shape} $shapes {
      set swire [dict get $tap_wires $net]
      lassign $shape pin boxes landing
      foreach {layer box} $boxes {
        odb::dbSBox_create $swire [$tech findLayer $layer] {*}$box STRIPE
      }
      if {[llength $landing]} {
        add_vias $swire $pin
        add_vias $swire $landing
      }
      set bpin [odb::dbBPin_create [dict get $tap_terms $net]]
      odb::dbBox_create $bpin $tm2 {*}$pin
      $bpin setPlacementStatus FIRM
    }
  }
}
check_supply

# The top routes no signal through a partition below TopMetal1. Its abstract
# shows the partition's own wires there, and routes threaded between them on
# Metal5 left most of the shorts that stalled detailed routing. A strip along
# each edge stays open for the pins.
set partition_inset [expr {round(2.0 * $dbu)}]
foreach inst [dict values $partitions] {
  set box [$inst getBBox]
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {[$box xMin] + $partition_inset}] [expr {[$box yMin] + $partition_inset}] \
      [expr {[$box xMax] - $partition_inset}] [expr {[$box yMax] - $partition_inset}]
  }
}

place_listed_pins
