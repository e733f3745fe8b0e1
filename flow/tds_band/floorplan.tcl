# Band partition floorplan: memories west, write side and pins east

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

# core from the synthesized area
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set memories [$inst getName] $inst
  }
}
set memories [lmap name [lsort -dictionary [dict keys $memories]] { dict get $memories $name }]
if {[llength $memories] != 4} {
  error "expected four line memories, found [llength $memories]"
}
set cell_area 0.0
set memory_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set memory_area [expr {$memory_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $memory_area) / $core_utilization}]
set site_width 0.48
set row_height 3.78
set core_width [expr {ceil(sqrt($core_area / $core_aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
puts [format "core %.2f x %.2f um from %.0f um2 of cells and %.0f um2 of memories" \
  $core_width $core_height $cell_area $memory_area]
if {[info exists core_outline]} {
  lassign $core_outline core_width core_height
  puts [format "core held at %.2f x %.2f um, %.1f%% utilization" $core_width $core_height \
    [expr {100 * ($cell_area + $memory_area) / ($core_width * $core_height)}]]
}

set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
make_kit_tracks

# line memories
set memory_master [[lindex $memories 0] getMaster]
set memory_width [um [$memory_master getWidth]]
set memory_height [um [$memory_master getHeight]]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set channel [expr {$core_height - 2 * ($memory_height + $memory_halo)}]
if {$channel < 200.0} {
  error [format "read channel of %.1f um between the memory rows is too narrow" $channel]
}
puts [format "read channel %.1f um" $channel]

foreach inst $memories index {0 1 2 3} {
  set column [expr {$index % 2}]
  set x [expr {$core_left + $memory_halo + $column * ($memory_width + $memory_column_gap)}]
  if {$index < 2} {
    set y [expr {$core_top - $memory_halo - $memory_height}]
    set orientation R0
  } else {
    set y [expr {$core_bottom + $memory_halo}]
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}
set memory_east [expr {$core_left + $memory_halo + 2 * $memory_width + $memory_column_gap}]
cut_rows -halo_width_x $memory_halo -halo_width_y $memory_halo

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal1 pairs sit symmetric about the centre, so mirrored copies leave
# the same columns free for the top level's straps.
set pair_width [expr {2 * $tm1_strap_width + $tm1_strap_spacing}]
set pairs [expr {int(($core_width - $pair_width) / $tm1_strap_pitch) + 1}]
set tm1_offset [expr {($core_width - ($pairs - 1) * $tm1_strap_pitch - $pair_width) / 2}]
set tm1_offset [expr {round($tm1_offset / 0.005) * 0.005}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width -spacing $tm1_strap_spacing \
  -pitch $tm1_strap_pitch -offset $tm1_offset -number_of_straps $pairs
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps cross the memories' upright Metal4 supply pins and rise to
# TopMetal1. They stay over the memories, since over the cell rows the rails
# reach TopMetal1 directly and Metal5 is left to the read data.
define_pdn_grid -name memories -macro -cells $macro_masters -voltage_domains CORE -halo 0
add_pdn_stripe -grid memories -layer Metal5 -width $m5_strap_width \
  -spacing [expr {$m5_strap_pitch / 2 - $m5_strap_width}] -pitch $m5_strap_pitch \
  -offset $m5_strap_offset
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
pdngen
check_supply
source flow/tds_band/check_straps.tcl

# pins on the spine side of the east part
set pin_west [expr {$memory_east + $memory_halo}]
set pin_east [expr {$core_left + $core_width}]
set clock_x [expr {round(($pin_east - $clock_pin_inset) / $site_width) * $site_width}]
place_pin -pin_name clk -layer $pin_layer -location [list $clock_x 0] -pin_size {0.2 2.0} \
  -force_to_die_boundary
set_io_pin_constraint -pin_names [lmap bterm [$block getBTerms] {
  if {[$bterm getName] eq "clk" || [[$bterm getNet] getSigType] in {POWER GROUND}} continue
  $bterm getName
}] -region $pin_edge:$pin_west-$pin_east

place_listed_pins

