# Timing ECO on the routed database
source flow/lib/open.tcl

set eco_start [clock seconds]
set eco_times {}
proc eco_step {name} {
  lappend ::eco_times $name [expr {[clock seconds] - $::eco_start}]
  puts "ECO: $name at [expr {[clock seconds] - $::eco_start}] s"
}

# Settings: environment, then level, then default.
proc eco_setting {name env default} {
  if {[info exists ::env($env)] && $::env($env) ne ""} {
    set value $::env($env)
    set explicit 1
  } elseif {[info exists ::$name]} {
    set value [set ::$name]
    set explicit 1
  } else {
    set value $default
    set explicit 0
  }
  if {![string is double -strict $value] || $value < 0} {
    error "ECO: $name ($env) must be a time in ns of 0 or more, not '$value'"
  }
  return [list $value $explicit]
}
# A margin that is set is also the pass mark, and a routed result short of
# it starts a round. Otherwise only a real violation does.
lassign [eco_setting eco_hold_margin ECO_HOLD_MARGIN 0.05] hold_margin hold_explicit
lassign [eco_setting eco_setup_margin ECO_SETUP_MARGIN 0.05] setup_margin setup_explicit
set hold_required [expr {$hold_explicit ? $hold_margin : 0.0}]
if {[info exists ::eco_hold_required]} {
  set hold_required $::eco_hold_required
}
set setup_required [expr {$setup_explicit ? $setup_margin : 0.0}]
foreach {name default} {eco_hold_rounds 4 eco_antenna_rounds 3 eco_cleanup_rounds 2 eco_droute_end_iter 30
    eco_hold_cell sg13g2_dlygate4sd1_1 eco_hold_mend_limit 20 eco_slow_fast_ratio 1.5} {
  if {![info exists $name]} {
    set $name $default
  }
}

# The level's routing.tcl is not sourced, because it edits the design. Its
# route settings reach the ECO only through setup.tcl. Overflow is allowed by
# default, since the top's routed result keeps some and the detailed router's
# violation count is the check that counts.
if {![info exists eco_route_adjustments]} {
  set eco_route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
}
if {![info exists eco_route_congestion]} {
  set eco_route_congestion {-allow_congestion}
}
# Antenna repair reroutes the nets that it changes by global routing, which
# marks the guides as congested wherever overflow remains unless congestion
# is allowed; the detailed router then refuses every guide (DRT-0352). It
# therefore takes the ECO's own congestion setting.
set eco_antenna_flags [expr {"-allow_congestion" in $eco_route_congestion ? {-allow_congestion} : {}}]

# The routed input, and a functional change (eco_edits) if the level's ECO
# script gives one. Such a change always makes a round.
if {![info exists eco_input]} {
  set eco_input $build/final.odb
}
set functional [llength [info procs ::eco_edits]]

# Rounds (flow/lib/eco_rounds.sh). Repair times the nets that it changes by
# their estimates, and the router then draws them: a result whose extracted
# timing is short of the pass mark, with every other check met, is written as
# eco_round_N.odb, and round N + 1 repairs it on its own extraction, up to
# eco_rounds rounds. A later round starts from the earlier round's result,
# and a functional change is made in the first round only.
if {![info exists eco_rounds]} {
  set eco_rounds 2
}
set eco_round 1
if {[info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) ne ""} {
  set eco_round $::env(ECO_ROUND)
}
if {![string is integer -strict $eco_round] || $eco_round < 1 || $eco_round > $eco_rounds} {
  error "ECO: round '$eco_round' (ECO_ROUND) must be a whole number from 1 to $eco_rounds"
}
if {$eco_round > 1} {
  set eco_input $build/eco_round_[expr {$eco_round - 1}].odb
  set functional 0
  if {![file exists $eco_input]} {
    error "ECO: round $eco_round has no input: $eco_input is missing"
  }
}
puts "ECO: round $eco_round of at most $eco_rounds, from $eco_input"

# A stale result must not pass for this run's.
foreach product {eco.odb eco.def eco_failed.odb eco_failed.def} {
  file delete -force $build/$product
}
foreach report {eco.rpt eco_drc.rpt eco_antenna.rpt eco_input.spef eco_result.spef
    eco_input_slow.spef eco_input_fast.spef eco_result_slow.spef eco_result_fast.spef eco_again} {
  file delete -force $build/reports/$report
}

read_views
read_timing_views {slow fast}
read_db $eco_input
set ::clock_tree_built 1
prepare_design
set_transition_target
# a level's own target after placement
if {[info exists late_data_transition]} {
  set_max_transition $late_data_transition [current_design]
}
# The ECO repairs functional mode as sign-off reads it: the scan enable and
# test mode are held by the level's functional constraints. Shift and BIST
# are timed afterwards, each with its own constraints, by eco_modes.tcl.
# A level may time its inputs' hold with a lower minimum input delay
# (eco_input_min_delay: clock, ports and delay in ns), against the same
# reference register as its constraints.
if {[info exists eco_input_min_delay]} {
  foreach {clock ports delay} $eco_input_min_delay {
    set_input_delay -min $delay {*}[at_mean_arrival $clock] -add_delay [get_ports $ports]
  }
}
eco_step "loaded"

# timing figures in ns
proc worst_slack {delay scene} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "ECO: no $delay path found at corner $scene"
  }
  return $worst
}
proc total_negative_slack {delay scene} {
  set value [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $delay]
  return [sta::time_sta_ui $value]
}
proc timing_figures {} {
  return [dict create setup [worst_slack max slow] hold [worst_slack min fast] \
    setup_fast [worst_slack max fast] hold_slow [worst_slack min slow] \
    setup_tns [total_negative_slack max slow] hold_tns [total_negative_slack min fast]]
}
# pins over their transition, capacitance or fanout limit (the plan's
# transition target included), and the worst transition with its pin
proc design_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [sta::redirect_string_end]
  return [regexp -all {\(VIOLATED\)} $text]
}
proc worst_transition {} {
  sta::redirect_string_begin
  report_check_types -max_slew -format end
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line - pin limit slew]} {
      return [format "%.3f ns at %s (limit %.3f ns)" $slew $pin $limit]
    }
  }
  return "not reported"
}
proc timing_details {} {
  sta::redirect_string_begin
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -scenes slow -digits 3
  report_checks -path_delay min -scenes fast -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  return [sta::redirect_string_end]
}

# One extraction serves both corners, as at routing.
# Extraction rewrites every routed wire in driver order, and the detailed
# router misreads some of the rewritten paths as diagonal (DRT-1010 on nets
# the ECO never touched). Each wire is copied first and put back afterwards,
# so that the router reads its own wiring again.
# extract_parasitics leaves its result in the database, where STA never looks,
# so the timing would be that of ideal wires. STA reads it back from SPEF, and
# the database keeps no RC values that could go stale.
define_process_corner -ext_model_index 0 X

# Sign-off times its slow corner with 1.12 times the extracted capacitance
# and its fast corner with 0.88 times, through the SPEF's capacitance unit.
# A level that sets eco_corner_cap_scale reads its extraction the same way.
proc read_corner_parasitics {spef} {
  if {![info exists ::eco_corner_cap_scale]} {
    read_spef $spef
    return
  }
  set fd [open $spef]
  set text [read $fd]
  close $fd
  foreach {corner scale} $::eco_corner_cap_scale {
    set copy "[file rootname $spef]_$corner.spef"
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
      error "no capacitance unit of 1 PF in $spef"
    }
    set fd [open $copy w]
    puts -nonewline $fd $scaled
    close $fd
    read_spef -corner $corner $copy
  }
}

proc eco_extract {spef} {
  set block [ord::get_db_block]
  set saved {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set copy [odb::dbWire_create $block]
    $copy append $wire
    lappend saved $net $copy
  }
  # Each via cut is given sign-off's resistance for the extraction only.
  set tech [ord::get_db_tech]
  set kit_ohms {}
  foreach {via ohms} $::via_cut_ohms {
    set layer [$tech findLayer $via]
    lappend kit_ohms $layer [$layer getResistance]
    $layer setResistance $ohms
  }
  extract_parasitics -ext_model_file $::kit_platform/rcx_patterns.rules
  write_spef $spef
  foreach {layer ohms} $kit_ohms {
    $layer setResistance $ohms
  }
  foreach {net copy} $saved {
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
    $net setWireOrdered 0
  }
  $block destroyParasitics [$block getNets]
  read_corner_parasitics $spef
}
eco_extract $build/reports/eco_input.spef
set before [timing_figures]
set before_details [timing_details]
set design_before [design_violations]
set transition_before [worst_transition]
eco_step "extracted"

# the report
set report_lines {}
proc note {line} {
  lappend ::report_lines $line
  puts "ECO: $line"
}
proc figure_lines {figures} {
  set lines {}
  foreach {key label} {setup "worst setup slack, slow" hold "worst hold slack, fast"
      setup_fast "worst setup slack, fast" hold_slow "worst hold slack, slow"
      setup_tns "setup TNS, slow" hold_tns "hold TNS, fast"} {
    lappend lines [format "  %-26s %8.3f ns" $label [dict get $figures $key]]
  }
  return $lines
}
proc write_eco_report {} {
  set fd [open $::build/reports/eco.rpt w]
  puts $fd "ECO of $::design from $::eco_input"
  puts $fd "hold margin $::hold_margin ns ([expr {$::hold_explicit ? "asked for, and the pass mark" : "default; the pass mark is 0"}])"
  puts $fd "setup margin $::setup_margin ns ([expr {$::setup_explicit ? "asked for, and the pass mark" : "default; the pass mark is 0"}])"
  puts $fd ""
  puts $fd [join $::report_lines \n]
  puts $fd ""
  puts $fd "step times (s from start): $::eco_times"
  foreach {title text} $::report_details {
    puts $fd "\n==== $title ====\n$text"
  }
  close $fd
}
set report_details [list "timing before the ECO (extracted)" $before_details]

note "before the ECO (extracted):"
foreach line [figure_lines $before] {
  note $line
}
note "  pins over a transition, capacitance or fanout limit: $design_before"
note "  worst transition, slow: $transition_before"
set antenna_input [check_antennas]
note "  nets over the antenna ratio: $antenna_input"

set needs_hold [expr {[dict get $before hold] < $hold_required}]
set needs_setup [expr {[dict get $before setup] < $setup_required}]
# The other corners count as violations too.
if {[dict get $before hold_slow] < $hold_required} {
  set needs_hold 1
}
if {[dict get $before setup_fast] < $setup_required} {
  set needs_setup 1
}

set needs_design [expr {$design_before > 0}]
set needs_antenna [expr {$antenna_input > 0}]

if {!$functional && !$needs_hold && !$needs_setup && !$needs_design && !$needs_antenna} {
  foreach {from to} {final.odb eco.odb final.def eco.def} {
    file copy -force $build/$from $build/$to
    file mtime $build/$to [clock seconds]
  }
  # The copy is checked as any result would be.
  if {[catch {check_placement -verbose} message]} {
    error "ECO: the routed input's placement is not legal: $message"
  }
  check_supply
  set fd [open $build/reports/eco_drc.rpt w]
  puts $fd "No ECO round: the router did not run. eco.odb is a copy of final.odb."
  close $fd
  note ""
  note "nothing to fix: setup >= $setup_required ns and hold >= $hold_required ns at both corners, no pin over a limit, no antenna violation"
  note "no ECO round ran; eco.odb and eco.def are copies of final.odb and final.def"
  note "cells inserted 0, resized 0, removed 0; router violations: router not run; antenna result unchanged"
  eco_step "copied"
  write_eco_report
  puts "ECO: done, nothing to fix ([expr {[clock seconds] - $eco_start}] s)"
  exit 0
}

########################################################################
# ECO round
note ""
set short_kinds {}
if {$functional} {
  lappend short_kinds "functional change"
}
if {$needs_hold} {
  lappend short_kinds hold
}
if {$needs_setup} {
  lappend short_kinds setup
}
if {$needs_design} {
  lappend short_kinds "pins over their limits"
}
if {$needs_antenna} {
  lappend short_kinds "antenna violations"
}
note "ECO round: [join $short_kinds {, }]"

set block [ord::get_db_block]

remove_fillers

# State of the cells and nets ahead of the edits
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "port:[$bterm getName]"
  }
  return [lsort $pins]
}
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_pins $net]
}
eco_step "state recorded"

foreach {layer adjustment} $eco_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental {*}$eco_route_congestion
eco_step "incremental global route started"

# Repair must see the wires of the nets that it makes. Timed from SPEF alone,
# a net that repair creates has no wire at all: on run top-route-13 fanout
# repair put sg13g2_buf_1 cells on millimetre reset wires that its estimate
# timed as bare pins (setup +0.138 ns estimated, -1.088 ns extracted), and on
# the partition a buffer before a gate 900 um away showed 0 fF of wire.
# Placement estimates are made for every net, so that the resizer estimates
# each net it changes from then on, and the extraction is read back over
# them for the nets as routed. A level whose sign-off extracts more than the
# kit's wire estimate gives its own figures (use_signoff_wire_estimates).
if {[llength [info procs use_signoff_wire_estimates]]} {
  use_signoff_wire_estimates
}
estimate_parasitics -placement
read_corner_parasitics $build/reports/eco_input.spef
set reread [timing_figures]
foreach key {setup hold setup_fast hold_slow} {
  if {abs([dict get $reread $key] - [dict get $before $key]) > 0.001} {
    error "ECO: the extraction read back over the placement estimates gives $key [dict get $reread $key] ns, not [dict get $before $key] ns"
  }
}
eco_step "placement estimates under the extraction"

# The functional change places its cells beside their loads; legalization
# below moves only them. Its new nets are timed by placement estimates.
if {$functional} {
  eco_edits
  estimate_parasitics -placement
  read_corner_parasitics $build/reports/eco_input.spef
  set edited [timing_figures]
  set needs_design [expr {[design_violations] > 0}]
  set needs_hold [expr {[dict get $edited hold] < $hold_required || [dict get $edited hold_slow] < $hold_required}]
  note "after the functional change (estimate):"
  foreach line [figure_lines $edited] {
    note $line
  }
  eco_step "functional change made"
}

# Repair: setup first, then hold, which keeps the setup margin.
# Hold repair can stop with endpoints left short (RSZ-0064), so it is called
# again while the worst slack or the number of short endpoints improves.
if {![info exists eco_repair_flags]} {
  set eco_repair_flags {}
}
proc eco_repair {args} {
  if {[catch {repair_timing {*}$args {*}$::eco_repair_flags} message]} {
    error "ECO: repair_timing $args failed: $message"
  }
}
# endpoints short of a hold margin at a corner, worst first, as
# {pin hold_slack} pairs
proc hold_short {margin scene {limit 100000}} {
  set short {}
  foreach path_end [find_timing_paths -path_delay min -scenes $scene -slack_max $margin \
      -group_path_count $limit -endpoint_path_count 1 -sort_by_slack] {
    lappend short [list [get_property $path_end endpoint] [get_property $path_end slack]]
  }
  return $short
}
# Transition, capacitance and fanout first, on the extracted wires.
if {$needs_design} {
  if {[catch {repair_design -slew_margin 10 -cap_margin 10} message]} {
    error "ECO: repair_design failed: $message"
  }
  note "after repair_design (estimate): [design_violations] pins over a limit"
}
eco_repair -setup -setup_margin $setup_margin -repair_tns 100

# Delay added at an endpoint for hold at the fast corner costs setup slack
# at the slow corner, where the same cells are slower (eco_slow_fast_ratio,
# a lower bound, 1.5). A hold margin that an endpoint's own setup slack
# cannot pay for is not attempted.
if {$needs_hold} {
  set infeasible {}
  foreach {scene ratio} [list fast $eco_slow_fast_ratio slow 1.0] {
    foreach item [hold_short $hold_required $scene] {
      lassign $item pin hold
      set setup [get_property $pin slack_max]
      if {$setup eq "" || ![string is double -strict $setup]} continue
      if {$setup - $setup_margin < ($hold_required - $hold) * $ratio} {
        lappend infeasible [format "%s (hold %.3f ns at %s, setup slack %.3f ns)" \
          [get_full_name $pin] $hold $scene $setup]
      }
    }
  }
  if {[llength $infeasible]} {
    note "FAIL: hold margin $hold_required ns cannot be met without breaking setup at [llength $infeasible] endpoints, e.g. [join [lrange $infeasible 0 2] {; }]"
    write_eco_report
    error "ECO: hold margin $hold_required ns cannot be met: [llength $infeasible] endpoints have less setup slack (less the setup margin $setup_margin ns) than the hold delay they would need, e.g. [lindex $infeasible 0] (see eco.rpt; nothing written as eco.odb)"
  }
}

set hold_now [worst_slack min fast]
set short_now [llength [hold_short $hold_margin fast]]
for {set round 1} {$round <= $eco_hold_rounds && $hold_now < $hold_margin} {incr round} {
  eco_repair -hold -hold_margin $hold_margin -setup_margin $setup_margin
  lassign [list $hold_now $short_now] hold_last short_last
  set hold_now [worst_slack min fast]
  set short_now [llength [hold_short $hold_margin fast]]
  note [format "hold repair round %d: worst hold %.3f ns at fast, %d endpoints short of %.3f ns" \
    $round $hold_now $short_now $hold_margin]
  if {$hold_now <= $hold_last && $short_now >= $short_last} break
}

# The endpoints that hold repair leaves get a delay cell before the pin
# (insert_buffer -load_pins), when their setup slack allows it.
set mended 0
if {$hold_now < $hold_margin} {
  foreach item [hold_short $hold_margin fast $eco_hold_mend_limit] {
    lassign $item pin hold
    set setup [get_property $pin slack_max]
    if {![string is double -strict $setup] || $setup - $setup_margin < 4 * ($hold_margin - $hold)} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      lassign [list [$box xCenter] [$box yCenter]] x y
    }
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    if {[catch {insert_buffer -buffer_cell $eco_hold_cell -load_pins $pin -location $location \
        -buffer_name eco_hold -net_name eco_hold_net} message]} {
      puts "ECO: no delay cell before [get_full_name $pin]: $message"
      continue
    }
    incr mended
  }
  set hold_now [worst_slack min fast]
  note [format "delay cells ($eco_hold_cell) before %d endpoints left by hold repair: worst hold %.3f ns at fast" \
    $mended $hold_now]
}
# Hold repair puts small buffers at the head of whatever path it lengthens,
# port wires of a millimetre included: on run top-route-12 two sg13g2_buf_1
# drove 490 and 636 fF (transition 4.0 ns against the Liberty limit of
# 2.5 ns), and the ECO's transition repair had already run. Transition and
# capacitance are therefore repaired again after hold, and hold once more if
# that repair took some of its delay away, up to eco_limit_rounds times.
proc repair_limits {label} {
  set count [design_violations]
  if {$count == 0} {
    return 0
  }
  if {[catch {repair_design -slew_margin 10 -cap_margin 10} message]} {
    error "ECO: repair_design $label failed: $message"
  }
  set left [design_violations]
  note "repair_design $label (estimate): $count pins over a limit before, $left after"
  return 1
}
if {![info exists eco_limit_rounds]} {
  set eco_limit_rounds 2
}
for {set round 1} {$round <= $eco_limit_rounds} {incr round} {
  if {![repair_limits "after hold repair, round $round"]} break
  set hold_now [worst_slack min fast]
  if {$hold_now >= $hold_margin} break
  eco_repair -hold -hold_margin $hold_margin -setup_margin $setup_margin
  set hold_now [worst_slack min fast]
  note [format "hold repair after the limit repair, round %d: worst hold %.3f ns at fast" $round $hold_now]
}
eco_step "repaired"
if {[llength [info procs ::eco_repaired]]} {
  eco_repaired
}

# A margin that repair cannot reach even by its estimate is not routed.
# The estimate (extracted wires, global routes on changed nets) may differ
# from the extraction by a few ps, so the final check decides near the mark.
set estimate [dict create setup [worst_slack max slow] hold [worst_slack min fast] \
  setup_fast [worst_slack max fast] hold_slow [worst_slack min slow]]
note [format "after repair (estimate): setup %.3f ns at slow, hold %.3f ns at fast" \
  [dict get $estimate setup] [dict get $estimate hold]]
set tolerance 0.02
foreach {key required corner kind} [list hold $hold_required fast hold hold_slow $hold_required slow hold \
    setup $setup_required slow setup setup_fast $setup_required fast setup] {
  if {[dict get $estimate $key] < $required - $tolerance} {
    write_db $build/eco_failed.odb
    note "FAIL: $kind cannot be met: [format %.3f [dict get $estimate $key]] ns at $corner after repair, against $required ns"
    write_eco_report
    error "ECO: $kind cannot be met: worst $kind slack [format %.3f [dict get $estimate $key]] ns at $corner after repair_timing, against a pass mark of $required ns (see eco.rpt; nothing written as eco.odb)"
  }
}

# Legalize: only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} message]} {
  write_db $build/eco_failed.odb
  error "ECO: placement is not legal after the ECO's legalization: $message"
}
eco_step "legalized"

# What changed
set inserted {}
set resized {}
set moved {}
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend inserted $name
  } else {
    set old [dict get $cells_before $name]
    set new [cell_state $inst]
    if {[lindex $old 0] ne [lindex $new 0]} {
      lappend resized $name
    } elseif {$old ne $new} {
      lappend moved $name
    } else {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set removed 0
foreach name [dict keys $cells_before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
set masters [dict create]
foreach name $inserted {
  dict incr masters [[[$block findInst $name] getMaster] getName]
}
note "cells inserted [llength $inserted] ([join [lmap {m n} [dict get $masters] {string cat "$n $m"}] {, }]), resized [llength $resized], removed $removed, moved [llength $moved] (other than new and resized)"

# Wires of every touched net go; the router draws them again.
proc destroy_wires {names} {
  set count 0
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}
set destroyed [destroy_wires [dict keys $touched]]
note "nets touched [dict size $touched], of which $destroyed had wires that were removed"

global_route -end_incremental {*}$eco_route_congestion \
  -congestion_report_file $build/reports/eco_congestion.rpt
eco_step "incremental global route ended"

# Detailed routing. An ECO's route can stop on a pin without access (DRT-1231)
# on nets that weren't touched: their wires go too, and it runs again.
proc nets_in_message {message} {
  set block [ord::get_db_block]
  set nets {}
  foreach word [regexp -all -inline {[^\s(),:]+} $message] {
    set word [string trimright $word .]
    set net [$block findNet $word]
    if {$net eq "NULL" && [string first / $word] >= 0} {
      set iterm [$block findITerm $word]
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets [$net getName]
    }
  }
  return [lsort -unique $nets]
}
proc eco_route {} {
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $::build/reports/eco_drc.rpt -save_guide_updates -verbose 1 \
        -droute_end_iter $::eco_droute_end_iter} message]} {
      return
    }
    set nets [nets_in_message $message]
    if {$attempt > 2 || ![llength $nets] || ![string match *DRT-1231* $message]} {
      write_db $::build/eco_failed.odb
      note "FAIL: detailed_route stopped ($message); the database is left as eco_failed.odb"
      write_eco_report
      error "ECO: detailed_route failed: $message"
    }
    note "detailed_route stopped ($message): wires of [join $nets {, }] removed, routing again"
    destroy_wires $nets
  }
}
eco_route
set violations [drt::detailed_route_num_drvs]
eco_step "routed ($violations violations)"

# Rerouted nets can break the antenna rule again.
proc count_diodes {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      incr count
    }
  }
  return $count
}
set antenna_start [check_antennas]
set diodes_before [count_diodes]
for {set round 1} {$round <= $eco_antenna_rounds && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10 {*}$eco_antenna_flags
  global_connect
  eco_route
  set violations [drt::detailed_route_num_drvs]
  eco_step "antenna round $round routed ($violations violations)"
}

# Nets that the router left with markers lose their wires and are routed
# again around the finished wiring. On run top-route-25 two Metal5 spacing
# markers between two sensor nets came back in both rounds; the kit's DRC
# found nothing there.
proc marker_nets {report} {
  set fd [open $report]
  set text [read $fd]
  close $fd
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    lappend nets $name
  }
  return [lsort -unique $nets]
}
for {set round 1} {$round <= $eco_cleanup_rounds && $violations > 0} {incr round} {
  set nets [marker_nets $build/reports/eco_drc.rpt]
  if {![llength $nets]} {
    break
  }
  destroy_wires $nets
  eco_route
  set violations [drt::detailed_route_num_drvs]
  eco_step "cleanup round $round: [join $nets {, }] routed again ($violations violations)"
}
if {$round > 1 && [check_antennas]} {
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10 {*}$eco_antenna_flags
  global_connect
  eco_route
  set violations [drt::detailed_route_num_drvs]
  eco_step "antenna repair after the cleanup routed ($violations violations)"
}
set diodes [expr {[count_diodes] - $diodes_before}]
if {[catch {check_placement -verbose} message]} {
  write_db $build/eco_failed.odb
  error "ECO: placement is not legal after antenna repair: $message"
}

# Plain fill only: the kit's decap cells break M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# The ECO must not add router violations to those that the route stage left.
set route_violations 0
if {[file exists $build/reports/route_drc.rpt]} {
  set fd [open $build/reports/route_drc.rpt]
  set route_violations [regexp -all -line {^\s*violation type:} [read $fd]]
  close $fd
}
sta::redirect_file_begin $build/reports/eco_antenna.rpt
set antenna_nets [check_antennas -verbose]
sta::redirect_file_end
note "router violations $violations (route stage $route_violations); antenna violations on $antenna_nets nets after routing (input $antenna_input, $antenna_start before antenna repair), $diodes diodes added"

set failures {}
if {$violations > $route_violations} {
  lappend failures "the router ended with $violations violations (eco_drc.rpt), against $route_violations after the route stage"
}
if {$antenna_nets > $antenna_input} {
  lappend failures "$antenna_nets nets break the antenna rule, against $antenna_input in the input (eco_antenna.rpt)"
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement is not legal: $message"
}
if {[catch {check_supply} message]} {
  lappend failures "supply: $message"
}

# The result keeps a name of its own until every check has passed.
write_db $build/eco_failed.odb
write_def $build/eco_failed.def
eco_step "written"

eco_extract $build/reports/eco_result.spef
set after [timing_figures]
lappend report_details "timing after the ECO (extracted)" [timing_details]
eco_step "extracted again"

set design_after [design_violations]
note ""
note "after the ECO (extracted):"
foreach line [figure_lines $after] {
  note $line
}
note "  pins over a transition, capacitance or fanout limit: $design_after"
note "  worst transition, slow: [worst_transition]"
if {$design_after > $design_before} {
  lappend failures "$design_after pins are over a limit, against $design_before in the input"
}
set timing_short {}
foreach {key required corner kind} [list hold $hold_required fast hold hold_slow $hold_required slow hold \
    setup $setup_required slow setup setup_fast $setup_required fast setup] {
  if {[dict get $after $key] < $required} {
    lappend timing_short "worst $kind slack [format %.3f [dict get $after $key]] ns at $corner is below the pass mark of $required ns"
  }
}

if {[llength $failures] == 0 && [llength $timing_short] && $eco_round < $eco_rounds} {
  note ""
  foreach short $timing_short {
    note "SHORT: $short"
  }
  file copy -force $build/eco_failed.odb $build/eco_round_$eco_round.odb
  note "every other check met: the result is kept as eco_round_$eco_round.odb, and round [expr {$eco_round + 1}] repairs it; no eco.odb was written"
  write_eco_report
  file copy -force $build/reports/eco.rpt $build/reports/eco_round_$eco_round.rpt
  set fd [open $build/reports/eco_again w]
  puts $fd [join $timing_short \n]
  close $fd
  error "ECO round $eco_round short of timing: [join $timing_short {; }]"
}
lappend failures {*}$timing_short

if {[llength $failures]} {
  note ""
  foreach failure $failures {
    note "FAIL: $failure"
  }
  note "the result is left as eco_failed.odb and eco_failed.def; no eco.odb was written"
  write_eco_report
  error "ECO failed: [join $failures {; }]"
}
file rename -force $build/eco_failed.odb $build/eco.odb
file rename -force $build/eco_failed.def $build/eco.def
note ""
note "PASS: routed clean, placement legal, supplies connected, timing met; written as eco.odb and eco.def"
write_eco_report
puts "ECO: done ([expr {[clock seconds] - $eco_start}] s)"
