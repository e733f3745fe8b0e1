# Worst data transition of a routed level at the slow corner, on sign-off's
# netlist and parasitics, against the flow's 1.0 ns target.
#   LEVEL=urbania_tds sta -no_init -exit scripts/worst_slew.tcl
set level $::env(LEVEL)
set run [expr {[info exists ::env(RUN)] ? $::env(RUN) : "build/signoff/$level"}]
set netlist $run/layout/final.v
set spef $run/parasitics/slow_1p08V_125C.spef
foreach file [list $netlist $spef] {
  if {![file exists $file]} {
    puts "FAIL no $file"
    exit 1
  }
}
source flow/$level/setup.tcl
source flow/lib/kit.tcl
read_liberty [kit_liberty slow]
foreach master $macro_masters {
  read_liberty [macro_liberty $master slow]
}
read_verilog $netlist
link_design $level
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc

# every pin over the target, worst first
set target 1.0
set_max_transition $target [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -format end
set text [sta::redirect_string_end]
set over {}
set constant 0
foreach line [split $text \n] {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line - pin limit slew]} {
    # nets that the mode holds constant (test_mode, for one) never switch in it
    if {[sta::pin_sim_logic_value [get_pins $pin]] in {0 1}} {
      incr constant
      continue
    }
    lappend over [list $pin $slew $limit]
  }
}
set over [lsort -real -decreasing -index 1 $over]
puts "$level: [llength $over] switching pins over the transition target of $target ns at the slow corner, $constant more on nets held constant in func ($spef)"
foreach item [lrange $over 0 4] {
  lassign $item pin slew limit
  puts [format "  %-60s %.3f ns (limit %.3f)" $pin $slew $limit]
}

# the worst switching transition itself, whatever the target
set_max_transition 0.001 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -format end
set text [sta::redirect_string_end]
foreach line [split $text \n] {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line - pin limit slew]} {
    if {[sta::pin_sim_logic_value [get_pins $pin]] in {0 1}} continue
    puts [format "worst switching transition %.3f ns at %s" $slew $pin]
    break
  }
}
