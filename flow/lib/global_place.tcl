# Global placement stage, timing driven
source flow/lib/open.tcl

read_views
read_timing_views {slow fast}
read_db $build/floorplan.odb
source flow/lib/scan_swap.tcl
prepare_design

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
write_report global_place.rpt {
  report_worst_slack -max
  report_tns
}
write_db $build/global_place.odb
