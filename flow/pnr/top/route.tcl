source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/../checks.tcl

read_db $build_dir/route_repair.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
top_layer_rc
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

# GLOBAL ROUTE
# The repair stage routed every net globally and kept each net's route through repair
# (route_repair.tcl), so the detailed route follows the guides that its database holds. That stage
# reports the timing of those routes: guides read back into a database give the router no
# parasitics (GRT-0008), so none are estimated here.
check_placement -verbose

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
