source [file dirname [info script]]/../platform.tcl

read_db $build_dir/place.odb
set view_dir $::env(VIEW_DIR)
set ::sdc_ideal_drivers 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# TIMING VIEW
# One corner is loaded in this session, so the view carries its own
# clock-to-output and not the slowest one.
set view [dict get {SS slow TT typical FF fast} $corner]
write_timing_model -library_name dcc_tile_$view -cell_name dcc_tile $view_dir/dcc_tile_$view.lib

# MEAN REGISTER CLOCK ARRIVAL
# The clocks are ideal here, so the tile's registers are clocked at its pin.
set clock_file [open $view_dir/dcc_tile_$view.clock w]
puts $clock_file "# Written by the tile's placed views stage (flow/pnr/tile/abstract.tcl) with ideal clocks:"
puts $clock_file "# the mean clock arrival at the tile's registers after its clock pin, in ps."
puts $clock_file "mean_register_clock_arrival 0.00"
close $clock_file

# ABSTRACT
if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/dcc_tile.lef
}
