source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/../checks.tcl

# TIMING REPAIR ON THE GLOBAL ROUTE
# This session reads the global route after the tree and takes its parasitics from the saved route
# guides. Slew and capacitance are repaired first, then setup and hold at both corners. Setup keeps
# 40 ps, because the routed top read the odd group bus paths 300 ps worse than this route did (run
# r20). Hold keeps 20 ps, since flat timing across both levels reads hold inside and at the tile a
# few ps worse than the views.
read_db $build_dir/route_global.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
top_layer_rc
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -global_routing
read_constraints_again
report_corners

# Slew is repaired to the limit itself. A fifth of the limit as margin, tried in run r35 for r33's 100
# slew misses after routing, took 1,628 buffers on this route where r34 took 639, and the detailed
# route still held 2,442 violations after its ninth iteration (r34: 18), most of them in spine A
# over column 1, so that run was stopped.
repair_design
repair_timing -setup -setup_margin 40 -repair_tns 100 -skip_pin_swap -skip_gate_cloning -verbose
hold_block_inputs 1
repair_hold 20
hold_block_inputs 0
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies 1

estimate_parasitics -global_routing
report_tile_balance
report_corners
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_design_area

write_db $build_dir/route_repair.odb
