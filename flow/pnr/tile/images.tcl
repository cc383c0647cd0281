source [file dirname [info script]]/../platform.tcl

# The GUI stays open on an error, so the script ends itself either way.
if {[catch {
  set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "final"}]
  read_db $build_dir/$stage.odb
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

  # CELLS
  # Standard cells and the pin band on the north edge. Taps and fill are left out.
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Layers/M3" visible true
  gui::set_display_controls "Layers/M5" visible true
  save_image -area $area -width 1200 $build_dir/${stage}_cells.png

  # ROUTING
  # Signal wiring on M2 to M5 over the cells, without the power grid.
  gui::set_display_controls "Instances/*" visible false
  foreach layer {M2 M3 M4 M5} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
  save_image -area $area -width 1200 $build_dir/${stage}_routing.png

  # CLOCK TREE
  if {$stage ne "place"} {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/*" visible false
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    save_clocktree_image -clock clk -width 1200 -height 800 $build_dir/${stage}_clock_tree.png
  }
} error]} {
  puts stderr $error
  exit 1
}
exit
