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

# MEAN REGISTER CLOCK ARRIVAL
# The view's clock-tree path is the latest register's arrival, but the tile's port budgets, and so
# the top's balance against the tile, count from the mean arrival at its registers, which lay about
# 45 ps earlier at SS in r29's routed tile (258 against 303 ps). It is written beside the view, for
# the top's clock tree stage to read.
set mean [mean_clock_arrival clk]
if {$mean <= 0} {
  error "views: no clock arrival at the tile's registers"
}
set clock_file [open $build_dir/dcc_tile_$view.clock w]
puts $clock_file "# Written by the tile's views stage (flow/pnr/tile/views.tcl) from the routed tile and its"
puts $clock_file "# extracted wires at $corner: the mean clock arrival at the tile's registers after its clock pin, in ps."
puts $clock_file [format "mean_register_clock_arrival %.2f" $mean]
close $clock_file
puts [format "MEAN REGISTER CLOCK ARRIVAL: %.2f ps at %s" $mean $corner]

# ABSTRACT
if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/dcc_tile.lef
}
