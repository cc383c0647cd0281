source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/../checks.tcl

read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

# GLOBAL ROUTE
# Signals, clocks and supplies of the tile stay on M5 and below.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25
global_route -verbose -congestion_report_file $build_dir/congestion_route.rpt
estimate_parasitics -global_routing
report_corners

# TIMING REPAIR
# A second round repairs what the rerouted nets of the first one lose.
foreach round {1 2} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -hold -setup_margin 10 -hold_margin 5 -repair_tns 100 -verbose
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/congestion_route.rpt
  estimate_parasitics -global_routing
  report_corners
  report_checks -path_delay max -scenes slow -group_path_count 5 -format end
}
check_placement -verbose

# FILL
# Fill and decap cells go in ahead of the detailed route, so the router sees
# their M1 obstructions. Repair swaps some cells to SLVT, whose implant
# needs fill of its own flavour.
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
detailed_route \
  -output_drc $build_dir/route_drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter 40 \
  -verbose 1
check_antennas

write_db $build_dir/route.odb
