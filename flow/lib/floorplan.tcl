# Floorplan stage: netlist, constraints, die, macros, pins and power grid
source flow/lib/open.tcl

read_views
read_timing_views {slow fast}
read_verilog $build/synth.v
link_design $design
prepare_design

# Buffers from logic mapping go; repair_design places its own after placement.
remove_buffers

source flow/$design/floorplan.tcl
check_macros

write_report floorplan.rpt {
  report_design_area
  report_cell_usage
}
write_db $build/floorplan.odb
