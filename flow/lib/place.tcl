# Electrical repair and detailed placement
source flow/lib/open.tcl

read_views
read_timing_views {slow fast}
read_db $build/global_place.odb
prepare_design
set_transition_target

estimate_parasitics -placement
repair_design
global_connect
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  error "placement is not legal: $message"
}
check_macros
check_supply

write_db $build/place.odb
