# Release 1.1 position-reset ECO on release 1.0's routed top
#
# pos_rst_n becomes a sampled input (doc/plan.rst, "Clocks and resets").
# Release 1.0's logic is kept and edited in place: its position-reset input
# logic reads a constant 1, the capture's push and the log's latest reading
# and fresh marks are gated by the new synchronizers, and nothing of 1.0 is
# moved or removed. Repair then sizes and buffers, a 1.0 cell that it
# resized goes back to its master, the supply grid is strengthened
# (supply_grid.tcl), and the routed database is patched by eco.tcl's
# incremental route.

set eco_input build/base/build/urbania_tds/eco.odb
set eco_repair_flags {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
# Hold is repaired to 0.03 ns, under release 1.0's worst of 0.035 ns, so
# that repair lengthens only the paths that the ECO makes.
set ::env(ECO_HOLD_MARGIN) 0.03

# registers by their RTL name, e.g. u_pos_log.latest[3]
proc eco_register_index {} {
  set index [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(.+)\$_[A-Z]*DFF[A-Z0-9_]*$} $name -> register]} {
      if {[dict exists $index $register]} {
        error "ECO: two cells hold register $register"
      }
      dict set index $register $inst
    }
  }
  return $index
}

proc eco_register {name} {
  if {![dict exists $::eco_registers $name]} {
    error "ECO: no cell holds register $name"
  }
  return [dict get $::eco_registers $name]
}

proc eco_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: [[$inst getMaster] getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc eco_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "ECO: net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

# A new cell starts on top of the cell it serves; legalization moves it to
# the nearest free sites.
proc eco_cell {master name near} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "ECO: no master $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  if {$inst eq "NULL"} {
    error "ECO: cell $name exists already"
  }
  lassign [$near getLocation] x y
  $inst setLocation $x $y
  $inst setOrient R0
  $inst setPlacementStatus PLACED
  lappend ::eco_new_cells $inst
  return $inst
}

# the clock port behind a net, through clock buffers only; empty behind a
# clock gate
proc eco_clock_root {net} {
  if {[dict exists $::eco_clock_roots [$net getName]]} {
    return [dict get $::eco_clock_roots [$net getName]]
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[regexp {^sg13g2_buf} [[$driver getMaster] getName]]} {
      set root [eco_clock_root [eco_pin_net $driver A]]
    }
  }
  dict set ::eco_clock_roots [$net getName] $root
  return $root
}

# A new flop joins the nearest clock leaf of its clock that has room under
# the fanout limit of 8.
proc eco_clock_leaf {clock near} {
  lassign [$near getLocation] x0 y0
  set candidates {}
  foreach {register inst} $::eco_registers {
    set net [eco_pin_net $inst CLK]
    if {[eco_clock_root $net] ne $clock} continue
    lassign [$inst getLocation] x y
    lappend candidates [list [expr {abs($x - $x0) + abs($y - $y0)}] $net]
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    set net [lindex $candidate 1]
    if {[llength [$net getITerms]] - 1 < 8} {
      return $net
    }
  }
  error "ECO: no leaf of $clock with room for another flop"
}

proc eco_flop {name clock reset data near} {
  set flop [eco_cell sg13g2_dfrbp_1 $name $near]
  eco_connect $flop CLK [eco_clock_leaf $clock $near]
  eco_connect $flop RESET_B $reset
  eco_connect $flop D $data
  set output [eco_net "[string map {{$_DFF_PN0_} {}} $name]_q"]
  eco_connect $flop Q $output
  return $output
}

# The partition master in the database is release 1.0's abstract, which had
# no antenna figures. Its pins take those of the partition's current
# abstract, so that antenna repair and the top's own abstract count the
# gates inside the partitions.
proc eco_partition_antennas {} {
  set tech [ord::get_db_tech]
  set master [[ord::get_db] findMaster tds_band]
  set lef build/tds_band/routed/tds_band.lef
  set fd [open $lef]
  set pin ""
  set entries 0
  foreach line [split [read $fd] "\n"] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {[regexp {^\s*(ANTENNAGATEAREA|ANTENNADIFFAREA)\s+(\S+)\s+LAYER\s+(\S+)} $line -> keyword area layer]} {
      set mterm [$master findMTerm $pin]
      if {$mterm eq "NULL"} {
        error "ECO: $lef names pin $pin, which the partition master lacks"
      }
      if {$keyword eq "ANTENNAGATEAREA"} {
        [$mterm createDefaultAntennaModel] addGateAreaEntry $area [$tech findLayer $layer]
      } else {
        $mterm addDiffAreaEntry $area [$tech findLayer $layer]
      }
      incr entries
    }
  }
  close $fd
  if {!$entries} {
    error "ECO: $lef states no antenna area"
  }
  puts "ECO: $entries antenna figures of $lef on the partition master"
}

proc eco_edits {} {
  set block [ord::get_db_block]
  eco_partition_antennas
  set ::eco_registers [eco_register_index]
  set ::eco_clock_roots [dict create]
  set ::eco_new_cells {}

  set push [eco_register u_pos_capture.push]
  set fresh0 [eco_register {u_pos_log.fresh[0]}]
  set pos_reset_net [eco_pin_net $push RESET_B]
  set core_reset_net [eco_pin_net $fresh0 RESET_B]

  # The old position-reset logic reads pos_rst_n as 1, which leaves it
  # the core reset's, as 1.1 has it. The port's buffers stay and bring
  # pos_rst_n to the new synchronizers instead.
  set nets [list [[$block findBTerm pos_rst_n] getNet]]
  set logic_nets {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set logic {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
      if {[regexp {^sg13g2_buf} [[$inst getMaster] getName]]} {
        lappend nets [eco_pin_net $inst X]
      } else {
        lappend logic $iterm
      }
    }
    if {[llength $logic]} {
      lappend logic_nets $net $logic
    }
  }
  # Each net that fed the old logic now feeds a first synchronizer stage,
  # so that no buffer of the port is left without a load.
  if {[llength $logic_nets] < 2 || [llength $logic_nets] > 4} {
    error "ECO: pos_rst_n reaches logic on [expr {[llength $logic_nets] / 2}] nets, one or two expected"
  }
  set sample_nets {}
  set tie ""
  foreach {net loads} $logic_nets {
    lappend sample_nets $net
    if {$tie eq ""} {
      set tie [eco_cell sg13g2_tiehi eco_pos_reset_tie [[lindex $loads 0] getInst]]
      set high [eco_net eco_pos_reset_high]
      eco_connect $tie L_HI $high
    }
    foreach iterm $loads {
      set inst [$iterm getInst]
      puts "ECO: [$inst getName]/[[$iterm getMTerm] getName] ([[$inst getMaster] getName]) now reads 1"
      $iterm disconnect
      $iterm connect $high
    }
  }
  set pos_sample [lindex $sample_nets 0]
  set clk_sample [lindex $sample_nets end]

  # synchronizers and the log's restart delay
  set pos_run_1 [eco_flop {u_pos_run_sync.sync_stage1$_DFF_PN0_} pos_clk $pos_reset_net $pos_sample $push]
  set pos_run [eco_flop {u_pos_run_sync.sync_stage2$_DFF_PN0_} pos_clk $pos_reset_net $pos_run_1 $push]
  set reset_seen_1 [eco_flop {u_pos_rst_clk_sync.sync_stage1$_DFF_PN0_} clk $core_reset_net $clk_sample $fresh0]
  set reset_seen [eco_flop {u_pos_rst_clk_sync.sync_stage2$_DFF_PN0_} clk $core_reset_net $reset_seen_1 $fresh0]
  set run_seen_1 [eco_flop {u_pos_run_clk_sync.sync_stage1$_DFF_PN0_} clk $core_reset_net $pos_run $fresh0]
  set run_seen [eco_flop {u_pos_run_clk_sync.sync_stage2$_DFF_PN0_} clk $core_reset_net $run_seen_1 $fresh0]
  set late $run_seen
  foreach stage {0 1 2} {
    set late [eco_flop "pos_run_late\\\[$stage\\\]\$_DFF_PN0_" clk $core_reset_net $late $fresh0]
  }

  set take_gate [eco_cell sg13g2_and3_1 eco_pos_take $fresh0]
  set take [eco_net pos_take]
  eco_connect $take_gate A $reset_seen
  eco_connect $take_gate B $run_seen
  eco_connect $take_gate C $late
  eco_connect $take_gate X $take

  # capture: push only while the position side runs
  set gate [eco_cell sg13g2_and2_1 eco_push_run $push]
  set next [eco_net eco_push_next]
  eco_connect $gate A [eco_pin_net $push D]
  eco_connect $gate B $pos_run
  eco_connect $gate X $next
  eco_connect $push D $next

  # log: fresh marks clear and the latest reading holds while not taking
  foreach bit {0 1} {
    set flop [eco_register "u_pos_log.fresh\[$bit\]"]
    set gate [eco_cell sg13g2_and2_1 "eco_fresh_take_$bit" $flop]
    set next [eco_net "eco_fresh_next_$bit"]
    eco_connect $gate A [eco_pin_net $flop D]
    eco_connect $gate B $take
    eco_connect $gate X $next
    eco_connect $flop D $next
  }
  for {set bit 0} {$bit < 64} {incr bit} {
    set flop [eco_register "u_pos_log.latest\[$bit\]"]
    set mux [eco_cell sg13g2_mux2_1 "eco_latest_take_$bit" $flop]
    set next [eco_net "eco_latest_next_$bit"]
    eco_connect $mux A0 [eco_pin_net $flop Q]
    eco_connect $mux A1 [eco_pin_net $flop D]
    eco_connect $mux S $take
    eco_connect $mux X $next
    eco_connect $flop D $next
  }

  puts "ECO: [llength $::eco_new_cells] cells added for the position reset"

}

# A 1.0 cell that repair resized would be moved by legalization, which the
# ECO must not do, so each goes back to its master; what that costs shows in
# the final timing.
proc eco_repaired {} {
  set restored 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::cells_before $name]} continue
    set master [lindex [dict get $::cells_before $name] 0]
    if {[[$inst getMaster] getName] ne $master} {
      puts "ECO: $name back from [[$inst getMaster] getName] to $master"
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr restored
    }
  }
  note "1.0 cells resized by repair and restored to their masters: $restored"
  note "supply grid strengthened: [supply_grid_additions]"
}

source flow/urbania_tds/supply_grid.tcl
source flow/lib/eco.tcl
