read_db $::env(RESULTS_DIR)/6_final.odb

# routed wires by layer over the cells, supply straps hidden so the signal routing shows
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Scale bar" visible true

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]]
save_image -area $area -resolution [expr {[lindex $area 2] / 500.0}] $::env(IMAGE_FILE)
