# Top clock tree: spine registers from the tree builder, and branches from its
# root to the position logs, clocked early, and to the partition clock pins

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clock_net [$block findNet clk]

# Global placement leaves some registers of the north ports by their pins,
# 1.1 mm up the west margin. The tree, balanced to them, then reached every
# spine register later, and partition outputs missed hold into the spine by
# 0.8 ns at the fast corner. Registers of clk in the margins beside the
# partitions move to the nearest spine row before the tree is built. The
# port buffers stay at the pins and drive the margin wires, and the pos_clk
# registers stay by their pins, on a branch of their own (below).
set die [$block getDieArea]
set spine_low 0
set spine_high [$die yMax]
set channel_low 0
set channel_high [$die xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tds_band"} continue
  set box [$inst getBBox]
  if {[$box yMin] + [$box yMax] < [$die yMax]} {
    set spine_low [expr {max($spine_low, [$box yMax])}]
  } else {
    set spine_high [expr {min($spine_high, [$box yMin])}]
  }
  if {[$box xMin] + [$box xMax] < [$die xMax]} {
    set channel_low [expr {max($channel_low, [$box xMax])}]
  } else {
    set channel_high [expr {min($channel_high, [$box xMin])}]
  }
}
set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
foreach register [all_registers -cells] {
  set inst [sta::sta_to_db_inst $register]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [[$clock_pin getNet] getName] eq "pos_clk"} continue
  lassign [$inst getLocation] x y
  if {($y >= $spine_low && $y + $row_step <= $spine_high) || ($x >= $channel_low && $x < $channel_high)} continue
  $inst setLocation $x [expr {$y < $spine_low ? $spine_low + $row_step : $spine_high - 2 * $row_step}]
  incr moved
}
puts "$moved registers moved from the margins to the spine"
detailed_placement

# The logs are clocked about 1.3 ns ahead of the spine registers, like the
# partitions' line memories, to cover their input hold at the slow corner.
set memory_lead 1.3
set memory_lead_low 1.1

# Budgets at the slow corner with the late derate of 5%: 1.5 ns to the
# partition clock pins, and 5.1 ns to every register over both levels.
set partition_limit [expr {1.5 * 1.05}]
set insertion_limit [expr {4.6 * 1.05}]
set memory_clock_pins {A_CLK A_BIST_CLK}

# log clock pins off the net while the register tree is built
set memory_iterms {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match RM_IHPSG13_* [$master getName]]} continue
  foreach pin $memory_clock_pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $clock_net} {
      error "[$inst getName]/$pin is not on clk"
    }
    $iterm disconnect
    lappend memory_iterms $iterm
  }
}
# Partition clock pins come off too. They sit by the channel, and a branch of
# their own reaches them well inside the budget, where the tree builder
# took them over its whole macro tree (2.26 ns).
set partition_iterms {}
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tds_band"} continue
  set iterm [$inst findITerm clk]
  if {[$iterm getNet] ne $clock_net} {
    error "[$inst getName]/clk is not on clk"
  }
  $iterm disconnect
  lappend partition_iterms $iterm
  lappend partition_pins [$inst getName]/clk
}

# The position capture's registers in the north-west pocket come off
# pos_clk too. The tree builder reached them over its tree to the position
# FIFO in the spine, 1.2 mm south, and clocked them up to 1.0 ns after the
# clock's mean arrival, from which the position inputs' hold budget counts:
# hold repair then put 556 endpoints' buffers into the full pocket and
# legalization failed on 357 cells (run top-route-21). A branch of their own
# from the pin's net, delayed to just ahead of the mean, clocks them
# instead (run top-route-22).
set west_edge [$die xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tds_band"} {
    set west_edge [expr {min($west_edge, [[$inst getBBox] xMin])}]
  }
}
set position_net [$block findNet pos_clk]
set pocket_iterms {}
foreach iterm [$position_net getITerms] {
  if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
  lassign [[$iterm getInst] getLocation] x y
  if {$x < $west_edge && $y >= $spine_high} {
    $iterm disconnect
    lappend pocket_iterms $iterm
  }
}
puts "[llength $pocket_iterms] pos_clk registers in the north-west pocket off the tree"

# The partition's registers lie behind its clock pin by the clock tree path
# of its slow timing view.
set fd [open [macro_liberty tds_band slow]]
set liberty [read $fd]
close $fd
if {![regexp {timing_type\s*:\s*max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $liberty - partition_insertion]} {
  error "no max_clock_tree_path in the partition's slow view"
}
puts [format "partition insertion delay %.3f ns" $partition_insertion]

# The spine is 4.6 mm long, and buffers every 100 um put 3.8 ns into the
# register tree: they go every 300 um. With sink clustering, the tree
# builder's H-tree over the 4.5 mm by 0.3 mm spine hung 13 leaf buffers of
# the east end 1.1 to 1.9 mm from their branch points, which clocked the
# output registers 1.0 ns after the rest (4.36 ns) at the slow corner.
# Without it, registers spread over 3.08 to 3.45 ns, and the few branch
# nets left with more than eight loads are split below.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 -distance_between_buffers $clock_buffer_distance -apply_ndr none
set_propagated_clock [all_clocks]

# Liberty's fanout limit of 8 binds the clock nets too. A net over it gets
# one buffer per eight of its loads, in order along the longer side of
# their spread, so every load behind it is one buffer later. The tree
# builder left whole levels over it (all four pos_clk nets above the leaves,
# each log row's branch nets), so their branches stay balanced.
proc split_clock_fanout {limit} {
  set split 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    if {[llength $loads] <= $limit} continue
    set points [lmap iterm $loads {
      set box [$iterm getBBox]
      list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    set groups [expr {([llength $points] + $limit - 1) / $limit}]
    if {$groups > $limit} {
      error "[$net getName] has [llength $points] clock loads, too many to split once"
    }
    set size [expr {([llength $points] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $points [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set x 0
      set y 0
      foreach point $members {
        set x [expr {$x + [lindex $point 1]}]
        set y [expr {$y + [lindex $point 2]}]
      }
      set name clock_split_${split}_$group
      set buffer [place_cell sg13g2_buf_8 $name [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
      set out [odb::dbNet_create $::block ${name}_out]
      $out setSigType CLOCK
      foreach point $members {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $out
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $out
    }
    puts "[$net getName]: [llength $points] clock loads split over $groups buffers"
    incr split
  }
  return $split
}

proc pin_centre {iterms} {
  set xs 0
  set ys 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2}]
    set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$xs / [llength $iterms]}] [expr {$ys / [llength $iterms]}]
}

proc place_cell {master name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Leaves far from their registers. The west margin has no rows between the
# spine and the port buffers' pocket, so the tree builder's leaves for the
# pocket's pos_clk registers were legalized into the spine, 1.15 mm from
# them, and 8 of their clock pins saw up to 185 ps of slew (run
# top-route-8). In the spine, leaves of clk stood on its edge rows up to
# 1.3 mm east of their registers, and 100 clock pins saw up to 331 ps (run
# top-route-11). A leaf whose registers are all more than leaf_reach_um away
# moves to their centre; registers far from a leaf that also has near ones
# get a leaf of their own at their centre, fed by the old leaf's parent.
# Either way only a buffer input sees the long wire.
# The far registers are first grouped by distance: on run top-route-12 five
# pos_clk registers, four in the north port pocket and one that placement put
# in the spine 1.1 mm below them, got one new leaf at their common centre,
# which lay in the west margin without rows; legalized into the pocket, it
# left the spine register's clock pin at 193 ps against 150. Each group now
# holds registers within leaf_reach_um of its first member, and gets a leaf
# of its own at its centre.
set leaf_reach_um 200.0
# A leaf at its registers can still lie far from its branch. The H-tree
# spans the spine from the west margin to the east port, and the tree builder
# hung leaves of the east end's output registers on branches 1.1 to 2.0 mm
# west of them, which clocked those registers at 4.5 ns against a mean of
# 3.27 ns and made 1,095 hold misses (run top-route-20). A leaf more than
# branch_reach_um from its branch is fed instead by the nearest branch of the
# same level of its tree, whose arrival is the same, while that branch has
# fewer than ten loads.
set branch_reach_um 300.0
proc leaf_branches {} {
  set branches [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![regexp {__leaf_(.*)$} [$net getName] - tree]} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set branch_net [[[$iterm getInst] findITerm A] getNet]
      if {$branch_net eq "NULL"} continue
      foreach source [$branch_net getITerms] {
        if {[$source isOutputSignal]} {
          dict set branches $tree $source 1
        }
      }
    }
  }
  dict map {tree sources} $branches {dict keys $sources}
}
proc input_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}
proc rehang_leaf {inst tree} {
  set input [$inst findITerm A]
  set driver NULL
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL" || ![dict exists $::leaf_branch_drivers $tree]} {
    return
  }
  lassign [pin_centre [list $input]] x y
  lassign [pin_centre [list $driver]] dx dy
  set now [expr {abs($x - $dx) + abs($y - $dy)}]
  if {$now <= $::branch_reach_um * $::dbu} {
    return
  }
  set best NULL
  set best_distance [expr {$now - 100.0 * $::dbu}]
  foreach source [dict get $::leaf_branch_drivers $tree] {
    if {$source eq $driver || [input_loads [$source getNet]] >= 10} continue
    lassign [pin_centre [list $source]] sx sy
    set distance [expr {abs($x - $sx) + abs($y - $sy)}]
    if {$distance < $best_distance} {
      set best $source
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    puts [format "%s: branch %.0f um away, no nearer branch of its level" [$inst getName] [expr {$now / double($::dbu)}]]
    return
  }
  $input disconnect
  $input connect [$best getNet]
  puts [format "%s: branch %.0f um away, fed by %s at %.0f um" [$inst getName] \
    [expr {$now / double($::dbu)}] [[$best getInst] getName] [expr {$best_distance / double($::dbu)}]]
  incr ::leaves_rehung
}
proc far_groups {far reach} {
  set groups {}
  set left $far
  while {[llength $left]} {
    lassign [pin_centre [list [lindex $left 0]]] x0 y0
    set group {}
    set rest {}
    foreach iterm $left {
      lassign [pin_centre [list $iterm]] x y
      if {abs($x - $x0) + abs($y - $y0) <= $reach} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    lappend groups $group
    set left $rest
  }
  # largest group first
  return [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]
}
proc localize_leaves {} {
  set ::leaf_branch_drivers [leaf_branches]
  set ::leaves_rehung 0
  set reach [expr {$::leaf_reach_um * $::dbu}]
  set added 0
  set moved 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match "*__leaf_*" [$net getName]]} continue
    set driver NULL
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} continue
    regexp {__leaf_(.*)$} [$net getName] - tree
    lassign [pin_centre [list $driver]] dx dy
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [pin_centre [list $iterm]] x y
      if {abs($x - $dx) + abs($y - $dy) > $reach} {
        lappend far $iterm
      }
    }
    if {![llength $far]} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set groups [far_groups $far $reach]
    set parent [[[$driver getInst] findITerm A] getNet]
    set index 0
    foreach group $groups {
      lassign [pin_centre $group] x y
      if {$index == 0 && [llength $far] == [llength $loads]} {
        # no register is near the leaf: it moves to its largest group
        set inst [$driver getInst]
        set master [$inst getMaster]
        $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y)}]
        puts [format "%s: leaf moves %.0f um to %d of its %d registers" [$net getName] \
          [expr {(abs($x - $dx) + abs($y - $dy)) / double($::dbu)}] [llength $group] [llength $loads]]
        rehang_leaf $inst $tree
        incr moved
        incr index
        continue
      }
      set name "[[$driver getInst] getName]_local"
      if {$index > 0} {
        append name $index
      }
      set buffer [place_cell sg13g2_buf_8 $name $x $y]
      set out [odb::dbNet_create $::block ${name}_out]
      $out setSigType CLOCK
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $out
      }
      [$buffer findITerm A] connect $parent
      [$buffer findITerm X] connect $out
      rehang_leaf $buffer $tree
      puts [format "%s: %d registers %.0f um from its leaf get %s" [$net getName] [llength $group] \
        [expr {(abs($x - $dx) + abs($y - $dy)) / double($::dbu)}] $name]
      incr added
      incr index
    }
  }
  puts "$moved leaves moved to their registers, $added leaves added, $::leaves_rehung hung on nearer branches"
}
localize_leaves

split_clock_fanout 8

# common buffer at the clock pin, where the log branch leaves the tree
set clock_bterm [$block findBTerm clk]
lassign [$clock_bterm getFirstPinLocation] found root_x root_y
set root [place_cell sg13g2_buf_16 clock_root $root_x [expr {$root_y + 4 * $dbu}]]
set root_net [odb::dbNet_create $block clock_root_out]
$root_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm A] connect $clock_net
[$root findITerm X] connect $root_net

# repeaters along the spine to the logs, then one leaf buffer per log
lassign [pin_centre $memory_iterms] trunk_x trunk_y
set repeat_um 400.0
set length [expr {(abs($trunk_x - $root_x) + abs($trunk_y - $root_y)) / double($dbu)}]
set repeaters [expr {max(1, int($length / $repeat_um))}]
set net $root_net
for {set index 1} {$index <= $repeaters} {incr index} {
  set fraction [expr {($index - 0.5) / ($repeaters - 0.5)}]
  # up the channel first, then west along the spine
  set path [expr {$fraction * $length * $dbu}]
  set rise [expr {abs($trunk_y - $root_y)}]
  if {$path <= $rise} {
    set x $root_x
    set y [expr {$root_y + ($trunk_y > $root_y ? $path : -$path)}]
  } else {
    set y $trunk_y
    set x [expr {$root_x + ($trunk_x > $root_x ? 1 : -1) * ($path - $rise)}]
  }
  set inst [place_cell sg13g2_buf_16 memory_clock_repeater_$index $x $y]
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block memory_clock_repeater_${index}_out]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
}
set trunk_start [$block findInst memory_clock_repeater_1]
set memory_pins [dict create]
foreach iterm $memory_iterms {
  dict lappend memory_pins [[$iterm getInst] getName] $iterm
}
set row 0
dict for {name iterms} $memory_pins {
  lassign [pin_centre $iterms] x y
  set leaf [place_cell sg13g2_buf_8 memory_clock_leaf_$row $x $y]
  [$leaf findITerm A] connect $net
  set leaf_net [odb::dbNet_create $block memory_clock_leaf_${row}_out]
  $leaf_net setSigType CLOCK
  [$leaf findITerm X] connect $leaf_net
  foreach iterm $iterms {
    $iterm connect $leaf_net
  }
  incr row
}

# one repeater up the channel and a leaf buffer by the partition pins
lassign [pin_centre $partition_iterms] band_x band_y
set middle [place_cell sg13g2_buf_16 partition_clock_repeater $root_x [expr {($root_y + $band_y) / 2}]]
[$middle findITerm A] connect $root_net
set middle_net [odb::dbNet_create $block partition_clock_repeater_out]
$middle_net setSigType CLOCK
[$middle findITerm X] connect $middle_net
set leaf [place_cell sg13g2_buf_16 partition_clock_leaf $band_x $band_y]
[$leaf findITerm A] connect $middle_net
set partition_net [odb::dbNet_create $block partition_clock_leaf_out]
$partition_net setSigType CLOCK
[$leaf findITerm X] connect $partition_net
foreach iterm $partition_iterms {
  $iterm connect $partition_net
}

# lead of the logs over the mean register arrival at the slow corner
proc memory_lead_now {} {
  estimate_parasitics -placement
  set latest 0.0
  foreach iterm $::memory_iterms {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  set mean [mean_clock_arrival clk slow]
  puts [format "log clock %.3f ns, mean register clock %.3f ns, lead %.3f ns" $latest $mean [expr {$mean - $latest}]]
  return [expr {$mean - $latest}]
}

proc latest_arrival {pins} {
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

proc latest_flop {} {
  latest_arrival [lmap pin [sta::all_registers -clock_pins] {
    expr {[string match RM_IHPSG13_* [[[$pin instance] cell] name]] ? [continue] : $pin}
  }]
}

proc latest_partition {} {
  latest_arrival [get_pins $::partition_pins]
}

proc delay_ahead {iterms name} {
  set feed [[lindex $iterms 0] getNet]
  set delay [place_cell sg13g2_buf_8 $name $::root_x $::root_y]
  set net [odb::dbNet_create $::block ${name}_out]
  $net setSigType CLOCK
  [$delay findITerm A] connect $feed
  [$delay findITerm X] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Buffers ahead of either branch set the lead: ahead of the register tree
# while its latest register and the partition pins stay inside their
# budgets, else ahead of the log trunk.
set register_roots [lmap iterm [$root_net getITerms] {
  expr {[$iterm isInputSignal] && [$iterm getInst] ni [list $trunk_start $middle] ? $iterm : [continue]}
}]
proc partition_skew {} {
  set skew [expr {[mean_clock_arrival clk slow] - [latest_partition] - $::partition_insertion}]
  puts [format "partition clock pins %.3f ns, their registers %.3f ns ahead of the spine's mean" \
    [latest_partition] $skew]
  return $skew
}

set delays 0
while {$delays < 16} {
  set lead [memory_lead_now]
  if {$lead > $memory_lead + 0.15} {
    delay_ahead [list [$trunk_start findITerm A]] memory_clock_delay_[incr delays]
  } elseif {[partition_skew] > 0.15 && [latest_partition] < $partition_limit - 0.15} {
    delay_ahead [list [$middle findITerm A]] partition_clock_delay_[incr delays]
  } elseif {$lead < $memory_lead - 0.05 && [latest_flop] < $insertion_limit - 0.25 &&
            [latest_partition] < $partition_limit - 0.25} {
    delay_ahead $register_roots register_clock_delay_[incr delays]
  } else {
    break
  }
}
partition_skew
set lead [memory_lead_now]
puts [format "latest register clock %.3f ns, latest partition clock pin %.3f ns" [latest_flop] [latest_partition]]
if {$lead < $memory_lead_low} {
  error [format "log clock leads its registers by %.3f ns only" $lead]
}
if {[latest_partition] > $partition_limit} {
  error [format "partition clock pins reached at %.3f ns, over the budget" [latest_partition]]
}

# The pocket's branch: compact leaves of at most eight registers each (see
# pocket_groups), fed by one buffer on the pos_clk pin's own net, or by
# middle buffers on it when there are more than eight leaves, behind as many
# delay buffers as bring the pocket's latest register to pocket_lead ns
# before the tree's mean register arrival. The tree's root lies by the FIFO,
# 1.2 mm south: a branch from there reached the pocket 0.4 ns after the mean.
set pocket_lead 0.3
set pocket_lead_low 0.05
# bounding box {xmin ymin xmax ymax} of {iterm x y} points
proc point_box {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}
# The pocket's registers in groups of at most eight, each within
# pocket_leaf_span um on either side: a set that is larger, or wider, is
# halved across the longer side of its bounding box, at a count that keeps
# both halves within eight registers a group. Besides the pocket under the
# north pins, placement leaves some of these registers one by one down the
# west margin's rows, over about 0.9 mm, and each such register, or pair,
# then gets a leaf of its own.
set pocket_leaf_span 100.0
proc pocket_groups {points limit} {
  set count [llength $points]
  lassign [point_box $points] x0 y0 x1 y1
  set span [ord::dbu_to_microns [expr {max($x1 - $x0, $y1 - $y0)}]]
  if {$count == 1 || ($count <= 8 && $span <= $limit)} {
    return [list $points]
  }
  set index [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
  set points [lsort -integer -index $index [lsort -integer -index [expr {3 - $index}] $points]]
  set groups [expr {max(2, ($count + 7) / 8)}]
  set cut [expr {int(round(double($count) * ($groups / 2) / $groups))}]
  concat [pocket_groups [lrange $points 0 [expr {$cut - 1}]] $limit] [pocket_groups [lrange $points $cut end] $limit]
}
proc pocket_branch {} {
  if {![llength $::pocket_iterms]} {
    return
  }
  set points [lmap iterm $::pocket_iterms {
    lassign [pin_centre [list $iterm]] x y
    list $iterm $x $y
  }]
  lassign [pin_centre $::pocket_iterms] cx cy
  set branch [place_cell sg13g2_buf_16 pocket_clock_branch $cx $cy]
  set branch_net [odb::dbNet_create $::block pocket_clock_branch_out]
  $branch_net setSigType CLOCK
  [$branch findITerm X] connect $branch_net
  set leaves {}
  set group 0
  foreach members [pocket_groups $points $::pocket_leaf_span] {
    lassign [pin_centre [lmap point $members {lindex $point 0}]] x y
    set leaf [place_cell sg13g2_buf_8 pocket_clock_leaf_$group $x $y]
    set leaf_net [odb::dbNet_create $::block pocket_clock_leaf_${group}_out]
    $leaf_net setSigType CLOCK
    [$leaf findITerm X] connect $leaf_net
    foreach point $members {
      [lindex $point 0] connect $leaf_net
    }
    lappend leaves [list [$leaf findITerm A] $x $y]
    set box [point_box $members]
    puts [format "pocket clock leaf %d: %d registers in %.1f x %.1f um" $group [llength $members] \
      [ord::dbu_to_microns [expr {[lindex $box 2] - [lindex $box 0]}]] \
      [ord::dbu_to_microns [expr {[lindex $box 3] - [lindex $box 1]}]]]
    incr group
  }
  # More than eight leaves hang in groups of at most eight on buffers of
  # their own, all at the same depth, since the branch buffer's fanout is
  # held to eight as well.
  if {[llength $leaves] <= 8} {
    foreach leaf $leaves {
      [lindex $leaf 0] connect $branch_net
    }
  } else {
    set group 0
    foreach members [pocket_groups $leaves 1e9] {
      set x [expr {[tcl::mathop::+ {*}[lmap leaf $members {lindex $leaf 1}]] / [llength $members]}]
      set y [expr {[tcl::mathop::+ {*}[lmap leaf $members {lindex $leaf 2}]] / [llength $members]}]
      set middle [place_cell sg13g2_buf_16 pocket_clock_middle_$group $x $y]
      set middle_net [odb::dbNet_create $::block pocket_clock_middle_${group}_out]
      $middle_net setSigType CLOCK
      [$middle findITerm A] connect $branch_net
      [$middle findITerm X] connect $middle_net
      foreach leaf $members {
        [lindex $leaf 0] connect $middle_net
      }
      incr group
    }
    puts "pocket clock: [llength $leaves] leaves on $group middle buffers"
  }
  [$branch findITerm A] connect $::position_net
  set pocket_pins [lmap iterm $::pocket_iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  set delays 0
  while {1} {
    estimate_parasitics -placement
    set latest [latest_arrival $pocket_pins]
    set mean [mean_clock_arrival pos_clk slow]
    if {$latest >= $mean - $::pocket_lead || $delays >= 32} {
      break
    }
    # one more delay buffer between the pin's net and the branch
    set input [$branch findITerm A]
    set feed [$input getNet]
    set delay [place_cell sg13g2_buf_4 pocket_clock_delay_[incr delays] $cx $cy]
    set net [odb::dbNet_create $::block pocket_clock_delay_${delays}_out]
    $net setSigType CLOCK
    [$delay findITerm A] connect $feed
    [$delay findITerm X] connect $net
    $input disconnect
    $input connect $net
  }
  puts [format "pocket branch behind %d delay buffers: pocket registers by %.3f ns, pos_clk mean %.3f ns" \
    $delays $latest $mean]
  if {$latest > $mean - $::pocket_lead_low || $latest < $mean - $::pocket_lead - 0.3} {
    error [format "the pocket's pos_clk registers are clocked at %.3f ns, outside %.2f to %.2f ns before the mean" \
      $latest [expr {$::pocket_lead + 0.3}] $::pocket_lead_low]
  }
}
pocket_branch

# The new buffers stand at their loads' centres, over placed cells, and the
# rows between the logs leave little room near them (setup.tcl widens the
# legalizer's reach).
detailed_placement

# farthest leaf from its registers once legal
set farthest 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match "*__leaf_*" [$net getName]]} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {![llength $loads] || ![llength $drivers]} continue
  lassign [pin_centre $loads] x y
  lassign [pin_centre $drivers] dx dy
  set farthest [expr {max($farthest, (abs($x - $dx) + abs($y - $dy)) / double($dbu))}]
}
puts [format "farthest leaf %.0f um from its registers' centre" $farthest]

# every register still on a clock net
foreach register [all_registers -cells] {
  set clock_pin [[sta::sta_to_db_inst $register] findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] eq "NULL"} {
    error "[get_full_name $register] lost its clock in the tree"
  }
}

# The scan enable stays free in the flow, so that shift paths get hold
# repair. Sign-off holds it constant in every mode, since the tester switches
# it with cycles to spare. Against the functional 10 ns its tree over the
# 4.6 mm spine read -5.6 ns of setup, so these flow-only exceptions give it
# the shift period of 40 ns and keep its hold check at the launch edge. Its
# paths into pos_clk registers fall under the crossing's maximum delay, which
# outranks a multicycle, so their setup is left out of repair.
set_multicycle_path -setup 4 -from [get_ports test_scan_enable]
set_multicycle_path -hold 3 -from [get_ports test_scan_enable]
set_false_path -setup -from [get_ports test_scan_enable] -to [get_clocks pos_clk]

# The repairs that follow the tree estimate wires as sign-off extracts them,
# and hold the top's own transition target.
use_signoff_wire_estimates
set_max_transition $late_data_transition [current_design]
