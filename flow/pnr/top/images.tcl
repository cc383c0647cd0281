# IMAGE_STAGE names the database: groute (the default) gives the floorplan, grid and congestion
# pictures, and any later stage (route, final) its routing and the detailed router's markers.
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "groute"}]
read_db $::env(BUILD_DIR)/$stage.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set area [list 0 0 $width $height]

if {$stage ne "groute"} {
  # ROUTING
  # Signal wires on M2 to M7 over the tiles and top-logic cells, without the power grid.
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach layer {M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  save_image -area $area -width 2000 $::env(BUILD_DIR)/${stage}_routing.png
  set category [$block findMarkerCategory "DRC"]
  if {$category ne "NULL"} {
    gui::select_marker_category $category
    save_image -area $area -width 2000 $::env(BUILD_DIR)/${stage}_drc.png
  }
  exit
}

# FLOORPLAN
# Tiles, top-logic rows and cells, pins and the notch, with the bump
# sites of the bump map as labels.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Rows/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Nets/Signal" visible true
foreach layer {M4 M5 M6 M7} {
  gui::set_display_controls "Layers/$layer" visible true
}
set bumps [open $::env(BUILD_DIR)/bumps.txt]
while {[gets $bumps line] >= 0} {
  lassign $line net x y
  add_label -position [list $x $y] -anchor center -color [dict get {VDD orange VDD_CMP yellow VSS cyan} $net] -size 14 $net
}
close $bumps

# A ruler marks the extent of each group of pins along its edge.
set groups {}
foreach bterm [$block getBTerms] {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[[$box getTechLayer] getName] in {M8 M9}} {
    continue
  }
  set group [switch -glob [$bterm getName] {
    out_* {string cat outputs}
    ring_* - scan_* - pwr_cmp_good {string cat "ring, scan, power"}
    default {expr {[$box getDX] > [$box getDY] ? "inputs (west)" : "inputs (south)"}}
  }]
  dict lappend groups $group [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
dict for {group points} $groups {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x1 [tcl::mathfunc::min {*}$xs]
  set x2 [tcl::mathfunc::max {*}$xs]
  set y1 [tcl::mathfunc::min {*}$ys]
  set y2 [tcl::mathfunc::max {*}$ys]
  gui::add_ruler $x1 $y1 $x2 $y2
  add_label -position [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] -anchor center -color white -size 14 \
    "$group, [llength $points] pins"
}
save_image -area $area -width 2000 $::env(BUILD_DIR)/floorplan.png
gui::clear_rulers
gui::clear_labels

# POWER GRID
gui::set_display_controls "Layers/M8" visible true
gui::set_display_controls "Layers/M9" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible true
save_image -area $area -width 2000 $::env(BUILD_DIR)/power_grid.png
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false

# CONGESTION
# The overflowing gcells of the global route, over the floorplan.
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL"} {
  gui::select_marker_category $category
}
gui::set_display_controls "Misc/Instances/Names" visible false
save_image -area $area -width 2000 $::env(BUILD_DIR)/congestion.png
exit
