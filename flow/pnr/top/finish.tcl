source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/../checks.tcl

read_db $build_dir/eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# LAYOUT CHECKS
global_connect
check_placement -verbose
check_supplies 1
check_macros
if {[check_antennas]} {
  error "the top has antenna violations"
}
if {![design_is_routed]} {
  error "the top has unrouted nets"
}

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# ROUTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef

# Each corner reads the extracted file itself, because a single read
# leaves the fast corner on the slow one's annotation.
read_spef -corner slow $build_dir/final.spef
read_spef -corner fast $build_dir/final.spef
read_constraints_again
report_tile_balance
report_corners
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
