source [file dirname [info script]]/../platform.tcl
source [file dirname [info script]]/../checks.tcl

read_db $build_dir/final.odb
set ::clock_tree_built 1
set ::sdc_ideal_drivers 1
read_sdc $::env(SDC_FILE)

# PARASITICS
# extract_parasitics fills the extraction database only: timing sees the
# wires once the SPEF is read back. Without that the views of runs up to r30
# had no wire delay, and the clock-to-output of res_count[1] read 359 ps at SS
# against 509 ps with the wires.
set view [dict get {SS slow TT typical FF fast} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/views_$view.spef
read_spef $build_dir/views_$view.spef
check_view_annotation

# TIMING VIEW
# One corner is loaded in this session, so the view carries its own
# clock-to-output and not the slowest one.
write_timing_model -library_name dcc_tile_$view -cell_name dcc_tile $build_dir/dcc_tile_$view.lib

# ABSTRACT
if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/dcc_tile.lef
}
