read_db $::env(BUILD_DIR)/place.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# PLACEMENT
# Standard cells and the pin band on the north edge. Taps and fill are left out.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Layers/M3" visible true
gui::set_display_controls "Layers/M5" visible true
save_image -area $area -width 1200 $::env(BUILD_DIR)/placement.png
