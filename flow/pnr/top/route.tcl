source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/../checks.tcl

read_db $build_dir/route_repair.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
top_layer_rc
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

# GLOBAL ROUTE
# The repair stage moved and added cells, so the nets are routed globally again, with the same layers
# and adjustments as the floorplan's global route stage. The clock nets' non-default rules were taken
# off before the first global route after the tree.
# Until the floorplan is accepted, ALLOW_CONGESTION=1 lets a first pass route
# through the overflow, so that every later check can run on its result.
top_routing_layers
# The tile is typed PAD while the global router sizes its grid, as in the floorplan's global route
# stage, and is a BLOCK again for detailed routing. On the floorplan's placement, ten rip-up
# rounds took 15 minutes and left an overflow of 259 to the detailed router, where thirty took 95
# minutes to leave 82.
set tile_master [[ord::get_db] findMaster dcc_tile]
$tile_master setType PAD
global_route -verbose -congestion_iterations 10 -congestion_report_file $build_dir/congestion_route.rpt \
  {*}[expr {[info exists ::env(ALLOW_CONGESTION)] && $::env(ALLOW_CONGESTION) ? "-allow_congestion" : ""}]
$tile_master setType BLOCK
estimate_parasitics -global_routing
read_constraints_again
report_tile_balance
report_corners

report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
check_placement -verbose

# ANTENNAS
# The ASAP7 LEFs carry no antenna rules, so the check is expected to be
# clean. A violation stops the stage, as the kit has no diode cell.
if {[check_antennas]} {
  error "antenna violations after global route, and the kit has no diode cell"
}

# FILL
# Fill and decap cells go in ahead of the detailed route, so the router sees
# their M1 obstructions.
set fill_cells {}
foreach vt {R L SL} {
  foreach master {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${master}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies 1

# DETAILED ROUTE
# ROUTE_ITERATIONS bounds the iterations (40 by default). The violations left are in route_drc.rpt,
# and each iteration's in route_drc.rpt-N.rpt.
detailed_route \
  -output_drc $build_dir/route_drc.rpt \
  -drc_report_iter_step 1 \
  -droute_end_iter [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 40}] \
  -verbose 1
if {[check_antennas]} {
  error "antenna violations after detailed route"
}

write_db $build_dir/route.odb
