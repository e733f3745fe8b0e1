# Scan stage: chains stitched by location, by clock
source flow/lib/open.tcl

read_views
read_db $build/place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# Q net of a flop, made when only Q_N is used
proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flops, swapped in before global placement
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp_* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {![llength $flops]} {
  error "no scan flops in the placed database"
}
puts "[llength $flops] scan flops"

# A synchronizer's first stage is followed in its chain by its own second
# stage, so the metastable net reaches no other flop.
set followers [dict create]
foreach inst $flops {
  set name [$inst getName]
  if {[regsub {sync_stage1} $name sync_stage2 partner] && $partner ne $name} {
    set second [$block findInst $partner]
    if {$second eq "NULL"} {
      error "no second stage $partner for $name"
    }
    dict set followers $name $second
  }
}
set seconds [lmap second [dict values $followers] { $second getName }]

# Each flop joins a chain of its own clock, found by tracing its clock pin
# back through buffers and clock gates to a port.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock net"
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_*lgcp* { set iterm [$inst findITerm CLK] }
      sg13g2_buf* - sg13g2_inv* { set iterm [$inst findITerm A] }
      default { error "clock of [[$iterm getInst] getName] passes [$inst getName]" }
    }
  }
  error "clock trace from [[$iterm getInst] getName] does not end"
}

set domains [dict create]
foreach inst $flops {
  if {[$inst getName] in $seconds} continue
  dict lappend domains [clock_port [$inst findITerm CLK]] [list {*}[centre $inst] $inst]
}
dict for {clock pool} $domains {
  puts "[llength $pool] chain heads and flops on $clock"
}

# A partition's chains run from a scan input port of the level into the
# partition's scan input of the same index ({chain inst index} each).
set through {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^test_scan_in\[(\d+)\]$} $pin - index]} continue
    set net [$iterm getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL" && ![llength [$net getBTerms]]} {incr depth} {
      set drivers [lmap candidate [$net getITerms] { expr {[$candidate isOutputSignal] ? $candidate : [continue]} }]
      if {[llength $drivers] != 1 || ![string match sg13g2_buf* [[[[lindex $drivers 0] getInst] getMaster] getName]]} break
      set net [[[[lindex $drivers 0] getInst] findITerm A] getNet]
    }
    set ports [lmap bterm [expr {$net eq "NULL" ? {} : [$net getBTerms]}] { $bterm getName }]
    if {[llength $ports] != 1 || ![regexp {^test_scan_in\[(\d+)\]$} [lindex $ports 0] - chain]} {
      error "[$inst getName]/$pin is not fed by one scan input port"
    }
    lappend through [list $chain $inst $index]
  }
}

# The level's own flops on a clock that also clocks partition chains are
# spread so that every chain of that clock, the partitions' included, comes
# near the mean length: each partition chain takes the level's flops nearest
# its scan output, up to the mean less its own length (read from the
# partition's scan stage report), and the rest form the level's own chains.
set partition_tails [dict create]
proc partition_chain_lengths {master} {
  set file build/$master/reports/scan_chains.txt
  if {![file exists $file]} {
    error "no scan chain report $file of partition $master"
  }
  set lengths [dict create]
  set fd [open $file]
  foreach line [split [read $fd] \n] {
    if {[llength $line] == 2} {
      dict incr lengths [lindex $line 0]
    }
  }
  close $fd
  return $lengths
}
proc scan_out_location {inst index} {
  set iterm [$inst findITerm "test_scan_out\[$index\]"]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin test_scan_out\[$index\]"
  }
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
}
proc balance_partition_chains {clock pool own_chains} {
  set tails {}
  foreach entry $::through {
    lassign $entry chain inst index
    set clock_iterm [$inst findITerm clk]
    if {$clock_iterm eq "NULL" || [clock_port $clock_iterm] ne $clock} continue
    set length [dict get [partition_chain_lengths [[$inst getMaster] getName]] $index]
    lappend tails [list $chain $length {*}[scan_out_location $inst $index]]
  }
  if {![llength $tails]} {
    return [list {} $pool]
  }
  set total [llength $pool]
  foreach tail $tails {
    incr total [lindex $tail 1]
  }
  set mean [expr {double($total) / ([llength $tails] + $own_chains)}]
  set quota [dict create]
  foreach tail $tails {
    dict set quota [lindex $tail 0] [expr {max(0, int(round($mean - [lindex $tail 1])))}]
  }
  puts [format "%s: %d flops over %d chains, mean %.0f; partition chains take up to %s" \
    $clock $total [expr {[llength $tails] + $own_chains}] $mean [dict values $quota]]
  # nearest first, each flop to one chain
  set pairs {}
  set index 0
  foreach entry $pool {
    lassign $entry x y
    foreach tail $tails {
      lassign $tail chain - tx ty
      lappend pairs [list [expr {abs($x - $tx) + abs($y - $ty)}] $index $chain]
    }
    incr index
  }
  set taken [dict create]
  set plan [dict create]
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair - index chain
    if {[dict exists $taken $index] || [dict get $quota $chain] <= 0} continue
    dict set taken $index 1
    dict incr quota $chain -1
    dict lappend plan $chain [lindex $pool $index]
  }
  set rest {}
  set index 0
  foreach entry $pool {
    if {![dict exists $taken $index]} {
      lappend rest $entry
    }
    incr index
  }
  set result {}
  foreach tail $tails {
    lassign $tail chain - tx ty
    lappend result $chain [list $tx $ty [expr {[dict exists $plan $chain] ? [dict get $plan $chain] : {}}]]
  }
  return [list $result $rest]
}

# Chains of one clock share its flops in vertical strips of equal count,
# west to east.
set chain_plan {}
dict for {clock pool} $domains {
  set ports [lmap {port port_clock} $scan_chains { expr {$port_clock eq $clock ? $port : [continue]} }]
  if {![llength $ports]} {
    error "no scan chain is planned for the flops on $clock"
  }
  lassign [balance_partition_chains $clock $pool [llength $ports]] tails pool
  foreach {chain tail} $tails {
    dict set partition_tails $chain $tail
  }
  set pool [lsort -integer -index 0 $pool]
  set strip_size [expr {int(ceil([llength $pool] / double([llength $ports])))}]
  foreach port $ports index [lsearch -all $ports *] {
    lappend chain_plan $port [lrange $pool [expr {$index * $strip_size}] [expr {($index + 1) * $strip_size - 1}]]
  }
}

# The RTL ties the scan outputs low. That tie net also holds constant
# memory pins, so the port leaves it for a net and buffer of its own. The
# tie net loses the port's name, or the netlist would join the two.
proc drive_scan_out {chain previous location} {
  global block db
  set out_bterm [$block findBTerm "test_scan_out\[$chain\]"]
  set out_net [port_net "test_scan_out\[$chain\]"]
  set driver NULL
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set shared [expr {[llength [$out_net getITerms]] > 1 || [llength [$out_net getBTerms]] > 1}]
  if {$driver ne "NULL" && !$shared && [[[$driver getInst] getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} {
    set buffer [$driver getInst]
    [$buffer findITerm A] connect $previous
  } else {
    if {$shared} {
      $out_bterm disconnect
      if {[string match test_scan_out* [$out_net getName]]} {
        $out_net rename scan_out_tie
      }
      set out_net [odb::dbNet_create $block "scan_chain_out_$chain"]
      $out_bterm connect $out_net
    } elseif {$driver ne "NULL"} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] "scan_out_buffer_$chain"]
    lassign $location x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
  }
}

# nearest neighbour order from a point, each synchronizer's second stage
# right after its first
proc nearest_order {strip x y} {
  set order {}
  while {[llength $strip]} {
    set best 0
    set best_distance inf
    set index 0
    foreach entry $strip {
      set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $strip $best] x y inst
    set strip [lreplace $strip $best $best]
    lappend order $inst
    if {[dict exists $::followers [$inst getName]]} {
      set second [dict get $::followers [$inst getName]]
      lappend order $second
      lassign [centre $second] x y
    }
  }
  return $order
}

# stitches flops after a net, and returns the last one's output
proc stitch {chain previous order fd} {
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    if {[[$inst findITerm SCE] getNet] eq "NULL"} {
      [$inst findITerm SCE] connect $::scan_enable
    }
    set previous [output_net $inst]
    puts $fd "$chain [$inst getName]"
  }
  return $previous
}

set scan_enable [port_net test_scan_enable]
set fd [open $build/reports/scan_chains.txt w]
foreach {chain strip} $chain_plan {
  # nearest neighbour from the scan input pin
  set scan_in [$block findBTerm "test_scan_in\[$chain\]"]
  lassign [$scan_in getFirstPinLocation] found x y
  set order [nearest_order $strip $x $y]
  set previous [stitch $chain [port_net "test_scan_in\[$chain\]"] $order $fd]
  drive_scan_out $chain $previous [centre [lindex $order end]]
  puts "chain $chain: [llength $order] flops, last [[lindex $order end] getName]"
}

# A partition's chains reach the block's scan outputs that match the
# scan inputs which the RTL gives them, through the level's flops that
# balancing gave them.
foreach entry $through {
  lassign $entry chain inst index
  set out_iterm [$inst findITerm "test_scan_out\[$index\]"]
  if {[$out_iterm getNet] ne "NULL"} {
    $out_iterm disconnect
  }
  set out_net [odb::dbNet_create $block "[$inst getName]_scan_out_$index"]
  $out_iterm connect $out_net
  puts $fd "$chain [$inst getName]/test_scan_out\[$index\]"
  set previous $out_net
  set location [scan_out_location $inst $index]
  set order {}
  if {[dict exists $partition_tails $chain]} {
    lassign [dict get $partition_tails $chain] x y tail
    set order [nearest_order $tail $x $y]
    set previous [stitch $chain $out_net $order $fd]
  }
  if {[llength $order]} {
    set location [centre [lindex $order end]]
  }
  drive_scan_out $chain $previous $location
  puts "chain $chain: through [$inst getName] chain $index, then [llength $order] flops"
}
close $fd

# Tie cells left without a load go.
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      set used 1
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
      set used 1
    }
  }
  if {!$used} {
    puts "removed unused tie [$inst getName]"
    odb::dbInst_destroy $inst
  }
}

# Synthesis leaves one tie cell per value for the whole partition, so the
# memories' constant pins see slews of 3 ns. Each small group of loads
# gets its own tie cell beside it, four at most, because
# the memories allow only 0.38 ns of slew.
set tie_fanout 4
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_tie* [$master getName]]} continue
  set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend loads [list [expr {$y / (50 * $dbu)}] $x $y $iterm]
  }
  if {[llength $loads] <= $tie_fanout} continue
  set loads [lsort -integer -index 1 $loads]
  set loads [lsort -integer -index 0 $loads]

  # groups of loads in one 50 um band, the first kept by the original cell
  set groups {}
  set group {}
  foreach load $loads {
    if {[llength $group] == $tie_fanout || ([llength $group] && [lindex $group end 0] != [lindex $load 0])} {
      lappend groups $group
      set group {}
    }
    lappend group $load
  }
  lappend groups $group
  set index 0
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / double([llength $group]))}]
    if {$index == 0} {
      $inst setLocation $x $y
      incr index
      continue
    }
    set name "[$inst getName]_split_$index"
    incr index
    set tie [odb::dbInst_create $block $master $name]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block ${name}_out]
    [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
    foreach load $group {
      set iterm [lindex $load 3]
      $iterm disconnect
      $iterm connect $tie_net
    }
  }
  puts "[$inst getName] ([$master getName]): [llength $loads] loads over [llength $groups] tie cells"
}

# The scan flops are wider, so the rows are legalized again.
global_connect
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  error "placement is not legal: $message"
}
check_supply

write_db $build/scan.odb
