# Band partition clock tree: registers from the tree builder, memories on an
# early branch that leaves the tree at its root buffer

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clock_net [$block findNet clk]

# The memories are clocked about 1.3 ns ahead of their flops, which covers
# their input hold of up to 1.03 ns at the slow corner.
set memory_lead 1.3
set memory_lead_low 1.1

# Insertion budget inside the partition at the slow corner, with the late
# derate of 5% on top.
set insertion_limit [expr {3.0 * 1.05}]
set memory_clock_pins {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}

# memory clock pins off the net while the register tree is built
set memory_rows [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  foreach pin $memory_clock_pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $clock_net} {
      error "[$inst getName]/$pin is not on clk"
    }
    $iterm disconnect
    dict lappend memory_rows $y $iterm
  }
}

# IHP's fanout limit of 8 holds on the clock too.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -apply_ndr none
set_propagated_clock [all_clocks]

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

# Common buffer at the clock pin, ahead of the builder's root buffers, where
# the memory branch leaves the tree.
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

# repeaters to the memory block, then one leaf buffer per memory
set memory_pins [dict create]
foreach iterm [concat {*}[dict values $memory_rows]] {
  dict lappend memory_pins [[$iterm getInst] getName] $iterm
}
set all_pins [concat {*}[dict values $memory_pins]]
lassign [pin_centre $all_pins] trunk_x trunk_y
set repeat_um 500.0
set length [expr {(abs($trunk_x - $root_x) + abs($trunk_y - $root_y)) / double($dbu)}]
set repeaters [expr {max(1, int($length / $repeat_um))}]
set net $root_net
for {set index 1} {$index <= $repeaters} {incr index} {
  set fraction [expr {($index - 0.5) / ($repeaters - 0.5)}]
  set x [expr {$root_x + ($trunk_x - $root_x) * $fraction}]
  set y [expr {$root_y + ($trunk_y - $root_y) * $fraction}]
  set inst [place_cell sg13g2_buf_16 memory_clock_repeater_$index $x $y]
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block memory_clock_repeater_${index}_out]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
}
set trunk_start [$block findInst memory_clock_repeater_1]
set row 0
dict for {name iterms} $memory_pins {
  lassign [pin_centre $iterms] x y
  set leaf [place_cell sg13g2_buf_16 memory_clock_leaf_$row $x $y]
  [$leaf findITerm A] connect $net
  set leaf_net [odb::dbNet_create $block memory_clock_leaf_${row}_out]
  $leaf_net setSigType CLOCK
  [$leaf findITerm X] connect $leaf_net
  foreach iterm $iterms {
    $iterm connect $leaf_net
  }
  incr row
}

# lead of the memories over the mean flop arrival at the slow corner
proc memory_lead_now {} {
  estimate_parasitics -placement
  set latest 0.0
  foreach iterm $::all_pins {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  set mean [mean_clock_arrival clk slow]
  puts [format "memory clock %.3f ns, mean flop clock %.3f ns, lead %.3f ns" $latest $mean [expr {$mean - $latest}]]
  return [expr {$mean - $latest}]
}

# Buffers ahead of either branch set the lead: ahead of the register tree
# while its latest flop stays inside the budget, else ahead of the trunk.
set register_roots [lmap iterm [$root_net getITerms] {
  expr {[$iterm isInputSignal] && [$iterm getInst] ne $trunk_start ? $iterm : [continue]}
}]
proc latest_flop {} {
  set latest 0.0
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] eq "RM_IHPSG13_2P_1024x32_c2_bm_bist"} continue
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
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
  return $delay
}

proc remove_delay {delay iterms} {
  set feed [[$delay findITerm A] getNet]
  set net [[$delay findITerm X] getNet]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $feed
  }
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $net
}

# A delay ahead of the register tree stays only if the latest flop is then still
# inside the budget.
set delays 0
while {$delays < 12} {
  set lead [memory_lead_now]
  if {$lead > $memory_lead + 0.15} {
    delay_ahead [list [$trunk_start findITerm A]] memory_clock_delay_[incr delays]
  } elseif {$lead < $memory_lead - 0.05} {
    set delay [delay_ahead $register_roots register_clock_delay_[incr delays]]
    estimate_parasitics -placement
    if {[latest_flop] > $insertion_limit} {
      remove_delay $delay $register_roots
      break
    }
  } else {
    break
  }
}
set lead [memory_lead_now]
puts [format "latest flop clock %.3f ns" [latest_flop]]
if {$lead < $memory_lead_low} {
  error [format "memory clock leads its flops by %.3f ns only" $lead]
}
