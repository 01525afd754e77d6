read_db $::env(IMAGE_ODB)

# routed wires over the cells and macros, supply straps hidden so the corridor routing shows
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# The west end, top region and the first two tiles, since cells of the whole strip fall below a pixel.
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set area [list 0 0 240 [expr {[$die yMax] / $micron}]]
save_image -area $area -resolution [expr {[lindex $area 2] / 1400.0}] $::env(IMAGE_FILE)
