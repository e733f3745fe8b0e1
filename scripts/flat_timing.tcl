# Flat timing of urbania_tds with every tds_band copy as its own netlist (OpenSTA)

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top_dir $::env(FLAT_TOP)
set band_dir $::env(FLAT_BAND)
set sdc_dir $::env(FLAT_SDC)
set out $::env(FLAT_OUT)
set bands {u_band0 u_band1 u_band2 u_band3}
set largest_unannotated_pct 1.0
file mkdir $out

proc fail {message} {
  puts "FAIL $::mode $::corner: $message"
  exit 1
}

proc need {file} {
  if {![file readable $file] || [file size $file] == 0} { fail "missing input $file" }
  return $file
}

# views
# Cells are timed from the flow platform's Liberty, which the flow, the
# partition's views and sign-off read. The PDK's own copy is a later
# revision with separate rise and fall pin capacitances, which read log B's
# write data 0.38 ns slower (run top-route-11). The memories are
# characterized at -55 C for the fast corner.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set memory_corner [dict get {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C} $corner]
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib]
foreach memory {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  lappend libraries $kit/sg13g2_sram/lib/${memory}_$memory_corner.lib
}
foreach library $libraries {
  read_liberty [need $library]
}

# netlists
read_verilog [need $band_dir/layout/final.v]
read_verilog [need $top_dir/layout/final.v]
if {[catch {link_design urbania_tds} message]} { fail "link_design: $message" }

foreach band $bands {
  set cell [get_cells -quiet $band]
  if {![llength $cell]} { fail "no instance $band in the top netlist" }
  if {![get_property $cell is_hierarchical]} { fail "$band is not linked to the partition netlist" }
}
set unlinked {}
foreach instance [sta::network_leaf_instances] {
  if {[[$instance cell] liberty_cell] eq "NULL"} { lappend unlinked [get_full_name $instance] }
}
if {[llength $unlinked]} {
  fail "[llength $unlinked] instances have no timing view: [lrange $unlinked 0 9]"
}
puts "linked [llength [sta::network_leaf_instances]] leaf instances"

# parasitics
foreach scope [concat {""} $bands] {
  set level [expr {$scope eq "" ? $top_dir : $band_dir}]
  set spef [need $level/parasitics/$corner.spef]
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  if {$scope eq ""} {
    set status [catch {read_spef $spef} message]
  } else {
    set status [catch {read_spef -path $scope $spef} message]
  }
  sta::set_path_divider /
  if {$status} { fail "read_spef $spef: $message" }
}

# Drivers with no load (open Q_N pins, dummy clock loads) carry no wire,
# so only drivers that reach a load are counted.
proc has_load {pin} {
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

proc region {name} {
  foreach band $::bands {
    if {[string match $band/* $name]} { return $band }
  }
  return top
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+} $annotation] != 2} { fail "report_parasitic_annotation could not be read" }
set drivers {}
set unannotated {}
foreach region [concat top $bands] {
  dict set drivers $region 0
  dict set unannotated $region 0
}
foreach instance [sta::network_leaf_instances] {
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[sta::pin_direction $pin] in {output bidirect} && [has_load $pin]} {
      dict incr drivers [region [get_full_name $instance]]
    }
  }
  $pins finish
}
foreach port [get_ports -quiet *] {
  if {[get_property $port direction] eq "input" && [has_load [sta::get_port_pin $port]]} { dict incr drivers top }
}
# A listed driver that can't be found again counts as unannotated.
set unresolved 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { set pin [sta::find_pin [string map {\\ {}} $name]] }
  if {$pin eq "NULL" && [llength [get_ports -quiet $name]]} { set pin [sta::get_port_pin [get_ports $name]] }
  if {$pin eq "NULL"} {
    incr unresolved
    dict incr unannotated [region $name]
  } elseif {[has_load $pin]} {
    dict incr unannotated [region $name]
  }
}
puts "parasitics: $unresolved unannotated drivers could not be looked up"
foreach region [concat top $bands] {
  set total [dict get $drivers $region]
  set missing [dict get $unannotated $region]
  set share [expr {$total ? 100.0 * $missing / $total : 100.0}]
  puts [format "parasitics %-8s %6d of %6d loaded drivers unannotated (%.2f%%)" $region $missing $total $share]
  if {$share > $largest_unannotated_pct} {
    fail "$region has [format %.1f $share]% of its loaded nets without parasitics"
  }
}

# top constraints
# The top SDC's port budgets refer to the mean clock arrival, which
# sdc.tcl measures only once the tree is declared built.
set ::clock_tree_built 1
set sdc [need $sdc_dir/urbania_tds.$mode.sdc]
if {[catch {source $sdc} message]} { fail "$sdc: $message" }
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
foreach clock [all_clocks] {
  puts [format "clock %-8s period %.3f ns" [get_name $clock] [get_property $clock period]]
}

# Flat, the mean of sdc.tcl runs over the registers of both levels and the
# memories, while the top's own sign-off sees only the top's registers. Both
# means are printed so that the shift of the port budgets shows.
set top_latencies {}
dict for {clock pins} [::clock_arrival::latencies {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}] {
  dict for {pin corners} $pins {
    if {[region [get_full_name $pin]] eq "top"} { dict lappend top_latencies $clock [lindex $corners 1] }
  }
}
foreach key [array names ::clock_arrival::chosen] {
  regexp {^([^,]+),(.*)$} $key -> clock label
  set mean [mean_clock_arrival $clock]
  set latency [::clock_arrival::at_vertex [lindex [$::clock_arrival::chosen($key) vertices] 0] rise 1]
  set own [dict get $top_latencies $clock]
  puts [format "port budgets of %s refer to %s at %.3f ns, the mean over both levels is %.3f ns and over the top's own registers %.3f ns" \
    $clock $label [sta::time_sta_ui [lindex [dict get $latency $clock] 1]] $mean \
    [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]]]
}

# partition exceptions
# The partition SDC is replayed in an interpreter of its own, in which an
# object query returns its kind and pattern. Clocks, port delays and port
# loads stay at the partition's edge. Each exception is then applied to every
# copy: a partition port becomes the instance's hierarchical pin, so -from or
# -to a port turns into -through that pin.
set band_sdc [need $sdc_dir/tds_band.$mode.sdc]
set replay [interp create]
$replay eval {
  set calls {}
  proc record {command args} { lappend ::calls [list $command $args] }
  foreach kind {port pin cell net clock} {
    proc get_${kind}s {args} [format {
      set patterns {}
      foreach word $args {
        if {[string match -* $word]} { error "get_%ss $word is not replayed" }
        foreach pattern $word { lappend patterns [list %s $pattern] }
      }
      return $patterns
    } $kind $kind]
  }
  proc all_inputs {args} { return [list [list all_inputs $args]] }
  proc all_outputs {args} { return [list [list all_outputs $args]] }
  proc at_mean_arrival {clock} { return [list -clock $clock] }
  foreach command {create_clock set_clock_uncertainty set_clock_transition set_driving_cell set_load
                   set_input_delay set_output_delay set_input_transition set_timing_derate
                   set_case_analysis set_false_path set_max_delay set_min_delay set_multicycle_path
                   set_disable_timing} {
    interp alias {} $command {} record $command
  }
}
$replay eval {rename source {}}
$replay alias source replay_source
proc replay_source {file} {
  if {$file ne "/opt/signoff/sdc.tcl"} { error "source $file is not replayed" }
}
if {[catch {$replay eval [read [set handle [open $band_sdc]]][close $handle]} message]} {
  fail "$band_sdc could not be replayed: $message"
}
set calls [$replay eval {set calls}]
interp delete $replay

proc flat_objects {band objects} {
  set found {}
  foreach object $objects {
    lassign $object kind pattern
    switch $kind {
      port - pin { set matched [get_pins -quiet $band/$pattern] }
      cell { set matched [get_cells -quiet $band/$pattern] }
      net { set matched [get_nets -quiet $band/$pattern] }
      default { fail "$kind $pattern in a partition exception has no flat equivalent" }
    }
    if {![llength $matched]} { fail "$kind $pattern matches nothing in $band" }
    lappend found {*}$matched
  }
  return $found
}

proc kinds {objects} {
  lsort -unique [lmap object $objects { lindex $object 0 }]
}

# The loads of a partition input inside the copy: their value tells whether
# the top's own case analysis already holds the port.
proc inner_loads {pin} {
  set loads {}
  foreach candidate [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $pin]]] {
    if {![$candidate is_hierarchical] && [get_property $candidate direction] eq "input"} { lappend loads $candidate }
  }
  return $loads
}

set flat_count 0
foreach call $calls {
  lassign $call command arguments
  switch $command {
    set_case_analysis {
      lassign $arguments value objects
      foreach band $bands {
        foreach pin [flat_objects $band $objects] {
          set loads [inner_loads $pin]
          if {![llength $loads]} { fail "[get_full_name $pin] has no load inside $band" }
          set values [lsort -unique [lmap load $loads { sta::pin_sim_logic_value $load }]]
          if {$values eq $value} {
            puts "case $value at [get_full_name $pin]: held by the top's own case analysis"
          } elseif {[llength [lsearch -all -inline -not $values X]]} {
            fail "case $value at [get_full_name $pin] conflicts with the top's values $values"
          } else {
            set_case_analysis $value $loads
            puts "case $value at [get_full_name $pin]: set on its [llength $loads] loads"
          }
          incr flat_count
        }
      }
    }
    set_false_path - set_max_delay - set_min_delay - set_multicycle_path {
      set flags {}
      set value {}
      set from {}
      set to {}
      set through {}
      for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
          -from { set from [lindex $arguments [incr index]] }
          -to { set to [lindex $arguments [incr index]] }
          -through { lappend through [lindex $arguments [incr index]] }
          -setup - -hold - -rise - -fall - -start - -end - -ignore_clock_latency { lappend flags $word }
          -comment { incr index }
          default {
            if {[string match -* $word]} { fail "$command $word in the partition SDC has no flat form" }
            set value $word
          }
        }
      }
      foreach band $bands {
        set flat_from {}
        set flat_through {}
        set flat_to {}
        if {[llength $from]} {
          if {[kinds $from] eq "port"} {
            lappend flat_through -through [flat_objects $band $from]
          } elseif {"port" ni [kinds $from]} {
            lappend flat_from -from [flat_objects $band $from]
          } else {
            fail "$command mixes ports and inner objects in -from"
          }
        }
        foreach objects $through { lappend flat_through -through [flat_objects $band $objects] }
        if {[llength $to]} {
          if {[kinds $to] eq "port"} {
            lappend flat_through -through [flat_objects $band $to]
          } elseif {"port" ni [kinds $to]} {
            lappend flat_to -to [flat_objects $band $to]
          } else {
            fail "$command mixes ports and inner objects in -to"
          }
        }
        $command {*}$flags {*}$flat_from {*}$flat_through {*}$flat_to {*}$value
        puts "[string trim "$command $flags $value"] from the partition SDC set through $band"
        incr flat_count
      }
    }
    set_disable_timing {
      if {[llength $arguments] != 1} { fail "set_disable_timing $arguments in the partition SDC has no flat form" }
      foreach band $bands { set_disable_timing [flat_objects $band [lindex $arguments 0]] }
      incr flat_count
    }
    create_clock - set_clock_uncertainty - set_clock_transition - set_timing_derate {
      puts "$command [lrange $arguments 0 1] of the partition gives way to the top's own"
    }
    default {
      puts "$command [lrange $arguments 0 1] holds only at the partition's own ports"
    }
  }
}
puts "$flat_count partition exceptions applied flat"

# Clock insertion reads the design from here on.
if {[info exists ::flat_loaded_only]} return

# results
set setup_worst [sta::worst_slack_cmd max]
set setup_total [sta::total_negative_slack_cmd max]
set hold_worst [sta::worst_slack_cmd min]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]

foreach {side name} {max setup min hold} {
  report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $out/$name.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

set row [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%d\t%d" $mode $corner \
  [expr {$setup_worst * 1e9}] [expr {$setup_total * 1e9}] [expr {$hold_worst * 1e9}] $setup_failing $hold_failing]
set handle [open $out/result.tsv w]
puts $handle $row
close $handle
puts "result $row"
