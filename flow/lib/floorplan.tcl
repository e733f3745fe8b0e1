# Floorplan stage: netlist, constraints, die, macros, pins and power grid
source flow/lib/open.tcl

read_views
read_timing_views {slow fast}
read_verilog $build/synth.v
link_design $design
prepare_design

# Buffers from logic mapping go; repair_design places its own after placement.
remove_buffers

# Pins go where the committed pin order lists put them, so that a change of
# the logic moves no pin. A pin that the level placed itself stays.
proc place_listed_pins {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set placed 0
  foreach edge {west east north south} {
    set path doc/pin_order/${::design}_pins_$edge.csv
    if {![file exists $path]} continue
    set fd [open $path]
    gets $fd
    while {[gets $fd line] >= 0} {
      lassign [split $line ,] order name bus bit layer position
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "pin order list $path names $name, which the design lacks"
      }
      if {[llength [$bterm getBPins]]} continue
      switch $edge {
        west {set location [list [expr {[$die xMin] / double($dbu)}] $position]; set size {0.72 0.2}}
        east {set location [list [expr {[$die xMax] / double($dbu)}] $position]; set size {0.72 0.2}}
        north {set location [list $position [expr {[$die yMax] / double($dbu)}]]; set size {0.2 0.72}}
        south {set location [list $position [expr {[$die yMin] / double($dbu)}]]; set size {0.2 0.72}}
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
      incr placed
    }
    close $fd
  }
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} {
      error "pin [$bterm getName] is in no pin order list"
    }
  }
  puts "$placed pins placed from the pin order lists"
}

source flow/$design/floorplan.tcl
check_macros

write_report floorplan.rpt {
  report_design_area
  report_cell_usage
}
write_db $build/floorplan.odb
