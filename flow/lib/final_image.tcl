# Picture of the routed level, about 800 pixels wide
source flow/lib/open.tcl

read_views
read_db $build/eco.odb

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]
save_image -area $area -resolution [expr {[$die dx] / double($dbu) / 800}] [file normalize $build/final.png]
