# Timing of the ECO's result in one mode (MODE: func, shift or bist), read
# with that mode's own constraints as sign-off reads them, on the ECO stage's
# extraction, at the slow and fast corners. Any negative slack fails it.
source flow/lib/open.tcl

set mode $::env(MODE)
read_views
read_timing_views {slow fast}
read_db $build/eco.odb
set ::clock_tree_built 1
set_dont_use [concat $::kit_dont_use $::flop_dont_use]
set_layer_rules
read_constraints constraints/$design.$mode.sdc

# The ECO stage's extraction of its result, or of its input when it found
# nothing to fix and copied the routed database.
set spef $build/reports/eco_result.spef
if {![file exists $spef]} {
  set spef $build/reports/eco_input.spef
}
if {![file exists $spef]} {
  error "no extraction of the ECO's result or input under $build/reports"
}
if {[file mtime $spef] < [file mtime $build/eco.odb] - 7200} {
  error "$spef is older than eco.odb by more than the ECO stage's run"
}
# as the ECO read it, per corner where the level scales its capacitance
if {[info exists ::eco_corner_cap_scale]} {
  foreach {corner scale} $::eco_corner_cap_scale {
    read_spef -corner $corner "[file rootname $spef]_$corner.spef"
  }
} else {
  read_spef $spef
}

proc worst {delay scene} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no $delay path found at corner $scene in mode $mode"
  }
  return $worst
}

set failures {}
write_report eco_$mode.rpt {
  puts "$design, mode $mode ([file tail $spef]), from $build/eco.odb"
  foreach {delay scene kind} {max slow setup max fast setup min fast hold min slow hold} {
    set slack [worst $delay $scene]
    puts [format "worst %s slack, %s: %.3f ns" $kind $scene $slack]
    if {$slack < 0} {
      lappend failures [format "%s %.3f ns at %s" $kind $slack $scene]
    }
  }
  report_tns
  report_checks -path_delay max -scenes slow -digits 3 -fields {slew capacitance fanout}
  report_checks -path_delay min -scenes fast -digits 3 -fields {slew capacitance fanout}
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
if {[llength $failures]} {
  error "mode $mode misses timing on the ECO's result: [join $failures {, }]"
}
puts "mode $mode: timing met at both corners"
