# Common start of every OpenROAD stage: settings, views and checks

set block $::env(BLOCK)
source flow/$block/setup.tcl
source flow/lib/kit.tcl
set build build/$block
file mkdir $build/reports

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# views
proc read_views {} {
  read_lef $::kit_tech_lef
  read_lef $::kit_cell_lef
  foreach master $::macro_masters {
    read_lef [macro_lef $master]
  }
}

# One corner per session writes a partition's timing views, so a stage
# may name its own corners.
proc read_timing_views {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner [kit_liberty $corner]
    foreach master $::macro_masters {
      read_liberty -corner $corner [macro_liberty $master $corner]
    }
  }
}

# Everything a stage needs once the design is linked.
proc prepare_design {} {
  set_dont_use [concat $::kit_dont_use $::flop_dont_use]
  set_layer_rules
  read_constraints $::sdc_file
  check_constraints
}

# The repair stages hold every net's transition to the plan's data
# transition target (doc/plan.rst, "Transition target"), well inside the
# kit's table limit of 2.5 ns. Their slew margin of 20% then aims at 0.8 ns.
set max_data_transition 1.0
proc set_transition_target {} {
  set_max_transition $::max_data_transition [current_design]
}

proc set_layer_rules {} {
  source $::kit_platform/setRC.tcl
  if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal $::signal_layers -clock $::signal_layers
  }
}

# Constraints are read with every object query made strict, so a pattern
# that matches nothing stops the flow instead of passing as a warning.
set strict_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc strict_query {query args} {
  set flags {}
  set patterns {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word in {-of_objects -filter -hsc}} {
      lappend flags $word [lindex $args [incr index]]
    } elseif {[string match -* $word]} {
      lappend flags $word
    } else {
      lappend patterns {*}$word
    }
  }
  if {"-quiet" ni $flags && "-of_objects" ni $flags} {
    foreach pattern $patterns {
      if {![llength [::flow_query_$query {*}$flags $pattern]]} {
        error "$query $pattern matches nothing"
      }
    }
  }
  return [::flow_query_$query {*}$args]
}

proc read_constraints {file} {
  foreach query $::strict_queries {
    rename ::$query ::flow_query_$query
    interp alias {} ::$query {} strict_query $query
  }
  try {
    read_sdc $file
  } finally {
    foreach query $::strict_queries {
      interp alias {} ::$query {}
      rename ::flow_query_$query ::$query
    }
  }
}

proc check_constraints {} {
  if {![check_setup -verbose]} {
    error "check_setup found unconstrained or unclocked logic"
  }
}

# Macros must lie inside the core, on the manufacturing grid, and apart.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {$x0 % $grid || $y0 % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name a0 b0 a1 b1
      if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
        error "macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
  }
}

# Every supply pin of every instance must be on a supply net, and each net
# must reach its pins through the grid.
proc check_supply {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $::build/reports/grid_$net.rpt} message]} {
      error "grid of $net is not connected: $message"
    }
  }
}

proc write_report {name script} {
  set file $::build/reports/$name
  sta::redirect_file_begin $file
  try {
    uplevel 1 $script
  } finally {
    sta::redirect_file_end
  }
  puts [read [set fd [open $file]]][close $fd]
}

# The platform's tracks miss the cells' grid on the lower layers.
proc make_kit_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch 0.48 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
  set_routing_layers -signal $::signal_layers -clock $::signal_layers
}
