# Picture of the placed level, about 1200 pixels wide
source flow/lib/open.tcl

read_views
read_db $build/place.odb

# cells and macros, with the supply grid left out
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]
save_image -area $area -resolution [expr {[$die dx] / double($dbu) / 1200}] [file normalize $build/place.png]
