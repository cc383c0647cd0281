source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/../checks.tcl

# GLOBAL ROUTE AND REPAIR IN ONE SESSION
# The top is routed globally once, after the tree, and repaired on that route in the same session,
# where the global router keeps its routes: the nets that repair adds or changes, and those of the
# cells that legalization moves, are routed again incrementally, and every other net keeps its
# route. The detailed route then follows these routes (route.tcl), so that it sees the wires on
# which repair judged slew and timing. Repaired in a session of its own on the saved route, with the
# routing stage routing every net globally again, the top read setup +28.0 ps at repair and -259.4 ps
# on the new route, and the nets whose new routes dived deepest over the tiles missed the slew limit
# (run r47: 70 pins, on routed wires up to three times their bounding box).
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
top_layer_rc
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

# CLOCK NET RULES
# While overflow is left, the global router takes the non-default rule off one clock net at a time
# and starts its rip-up rounds again, once for each of the tree's 14 root and delay nets. Every rule
# is taken off first, so the router runs its rounds once.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# GLOBAL ROUTE AFTER THE TREE
# The same layers and adjustments as the floorplan's global route stage. The tile is typed PAD while
# the global router sizes its grid, as in that stage, and is a BLOCK again before anything else reads
# it. On the floorplan's placement, ten rip-up rounds took 15 minutes and left an overflow of 259 to
# the detailed router, where thirty took 95 minutes to leave 82. Until the floorplan is accepted,
# ALLOW_CONGESTION=1 lets the route pass with overflow, so that every later check can run on its
# result.
# Each global_route call sets the router's options again, the incremental ones too, and the
# incremental routes that repair makes use the last call's, so every call takes the same.
top_routing_layers
set route_options [list -verbose -congestion_iterations 10 \
  {*}[expr {[info exists ::env(ALLOW_CONGESTION)] && $::env(ALLOW_CONGESTION) ? "-allow_congestion" : ""}]]
set tile_master [[ord::get_db] findMaster dcc_tile]
$tile_master setType PAD
global_route {*}$route_options -congestion_report_file $build_dir/congestion_route_global.rpt
$tile_master setType BLOCK

estimate_parasitics -global_routing
read_constraints_again
report_tile_balance
report_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators
# The route before repair, for pictures and for judging the floorplan.
write_db $build_dir/route_global.odb

# TIMING REPAIR ON THE GLOBAL ROUTE
# Slew and capacitance are repaired first, then setup and hold at both corners. Setup keeps 40 ps,
# because the routed top read the odd group bus paths 300 ps worse than the global route did (run
# r20). Hold keeps 20 ps, since flat timing across both levels reads hold inside and at the tile a
# few ps worse than the views. repair_design routes the nets that it changes itself; the cells that
# legalization then moves have their nets routed again between -start_incremental and
# -end_incremental.
# Slew is repaired to the limit itself. A fifth of the limit as margin, tried in run r35 for r33's 100
# slew misses after routing, took 1,628 buffers on this route where r34 took 639, and the detailed
# route still held 2,442 violations after its ninth iteration (r34: 18), most of them in spine A
# over column 1, so that run was stopped.
# Legalization places only the cells that repair added or resized (-incremental) and leaves every
# legal cell where it is: in full, it moved so many neighbours by a site that 15,093 nets, half of
# the top's, were routed again after the first repair (run r48). Cells are not mirrored here for the
# same reason. After setup and hold, slew is repaired once more on the routes that they left.
# Incremental legalization leaves some cells that it moves to another row in their old orientation,
# with their supply pins on the other rail (142 cells in a first trial of run r49), so every cell is
# then flipped to its row's orientation, before the incremental route.
proc row_orientations {} {
  set orients [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set y [lindex [$row getOrigin] 1]
    set orient [$row getOrient]
    if {[dict exists $orients $y] && [dict get $orients $y] ne $orient} {
      error "rows at y $y have orientations [dict get $orients $y] and $orient"
    }
    dict set orients $y $orient
  }
  return $orients
}
proc flip_to_rows {} {
  set orients [row_orientations]
  set flips {R0 MX MX R0 MY R180 R180 MY}
  set flipped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} {
      continue
    }
    set y [lindex [$inst getLocation] 1]
    if {![dict exists $orients $y]} {
      error "[$inst getName] stands at y $y, on no row"
    }
    set row [dict get $orients $y]
    set orient [$inst getOrient]
    set fits [expr {$row eq "R0" ? {R0 MY} : {MX R180}}]
    if {$orient ni $fits} {
      set location [$inst getLocation]
      $inst setOrient [dict get $flips $orient]
      $inst setLocation {*}$location
      incr flipped
    }
  }
  puts "ROW ORIENTATION: $flipped cells flipped to their row's orientation"
}
proc legalize_and_route {} {
  global_route -start_incremental {*}$::route_options
  detailed_placement -incremental
  flip_to_rows
  global_route -end_incremental {*}$::route_options
  estimate_parasitics -global_routing
}
repair_design -verbose
legalize_and_route
repair_timing -setup -setup_margin 40 -repair_tns 100 -skip_pin_swap -skip_gate_cloning -verbose
hold_block_inputs 1
repair_hold 20
hold_block_inputs 0
legalize_and_route
repair_design -verbose
legalize_and_route
check_placement -verbose
global_connect
check_supplies 1

# ANTENNAS
# The ASAP7 LEFs carry no antenna rules, so the check is expected to be
# clean. A violation stops the stage, as the kit has no diode cell.
if {[check_antennas]} {
  error "antenna violations after global route, and the kit has no diode cell"
}

# The repaired global route's timing and slew, on the parasitics of the routes that the detailed
# route will follow.
report_tile_balance
report_corners
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# ROUTE GUIDES
# The detailed route reads each net's guides from this database. The router's present routes, the
# incremental ones among them, are written out and read back as the database's guides, so that no
# net keeps the guides of an earlier route. The router estimates no parasitics from guides read so
# (GRT-0008), so this comes after the reports. A signal or clock net with two pins or more and no
# guide would have no global route behind it.
write_guides $build_dir/route_repair.guide
read_guides $build_dir/route_repair.guide
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [llength [$net getGuides]] == 0} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "route guides: [llength $unrouted] nets have no global route, among them [lrange $unrouted 0 9]"
}

write_db $build_dir/route_repair.odb
