source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/../checks.tcl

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
# The same layers and adjustments as the floorplan's global route stage. This route only gives the
# repair stage its parasitics: the repair runs in a session of its own, which reads this database,
# because repair_design in the session that holds the global router's grid printed no second row in
# 15 minutes, where a new session took 33 s. The routing stage routes globally again after repair.
top_routing_layers
# The tile is typed PAD while the global router sizes its grid, as in the floorplan's global route
# stage, and is a BLOCK again before anything else reads it. It takes the routing stage's ten rip-up
# rounds, so that repair sees the detours that the routing stage will make. Repaired on three rounds,
# setup read +10.2 ps here and -301.6 ps on the routing stage's route (run r16).
set tile_master [[ord::get_db] findMaster dcc_tile]
$tile_master setType PAD
global_route -verbose -congestion_iterations 10 -allow_congestion \
  -congestion_report_file $build_dir/congestion_route_global.rpt
$tile_master setType BLOCK

estimate_parasitics -global_routing
read_constraints_again
report_tile_balance

# The tiles' clock branch is not balanced again here. Run r32 did so by size on these parasitics,
# and the extracted branch then spread 50 ps where r31's, balanced on the tree stage's estimate
# alone, spread 42: the groups made slow with small buffers on long nets grew most (tiles 2 and 6,
# 36 ps from this route to extraction), and setup fell from -57.4 to -86.5 ps.
write_db $build_dir/route_global.odb
report_corners
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
