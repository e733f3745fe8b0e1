# Scan stage: scan flops swapped in place and chains stitched by location
source flow/lib/open.tcl

read_views
read_db $build/place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_master [$db findMaster sg13g2_sdfrbp_1]
set chains 4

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

# Scan replace in odb, because scan_replace crashes on IHP once the power
# grid is built. The scan flop has more pins than swapMaster accepts, so each
# flop is made again under its own name and with its own nets.
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_dfrbp_1"} continue
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  lappend flops $inst
}
puts "swapped [llength $flops] flops to sg13g2_sdfrbp_1"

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

# vertical strips of equal flop count, west to east
set pool {}
foreach inst $flops {
  if {[$inst getName] in $seconds} continue
  lappend pool [list {*}[centre $inst] $inst]
}
set pool [lsort -integer -index 0 $pool]
set strip_size [expr {int(ceil([llength $pool] / double($chains)))}]

set scan_enable [port_net test_scan_enable]
set fd [open $build/reports/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $pool [expr {$chain * $strip_size}] [expr {($chain + 1) * $strip_size - 1}]]

  # nearest neighbour from the scan input pin
  set scan_in [$block findBTerm "test_scan_in\[$chain\]"]
  lassign [$scan_in getFirstPinLocation] found x y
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
    if {[dict exists $followers [$inst getName]]} {
      set second [dict get $followers [$inst getName]]
      lappend order $second
      lassign [centre $second] x y
    }
  }

  # stitch
  set previous [port_net "test_scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set previous [output_net $inst]
    puts $fd "$chain [$inst getName]"
  }

  # The RTL ties the scan output low. That tie net also holds constant
  # memory pins, so the port leaves it for a net and buffer of its own. The
  # tie net loses the port's name, or the netlist would join the two.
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
    lassign [centre [lindex $order end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
  }
  puts "chain $chain: [llength $order] flops, last [[lindex $order end] getName]"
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
