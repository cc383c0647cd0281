source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/../checks.tcl

# ECO_SOURCE names the routed database: route.odb, or the metal ECO's route_eco.odb.
read_db $build_dir/$::env(ECO_SOURCE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_dont_use $dont_use_cells

# EXTRACTED PARASITICS
# Each corner reads the extracted file itself, as in the final stage.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
read_spef -corner slow $build_dir/eco.spef
read_spef -corner fast $build_dir/eco.spef
read_constraints_again
report_tile_balance
report_corners

# THRESHOLD VOLTAGE SWAPS
# The routed top is mended without moving a wire. Drivers of pins over the slew limit move to the
# next faster threshold voltage, then the cells on the worst failing setup paths at SS do, in rounds,
# unless they have less than 25 ps of hold slack, and swapped cells on any hold path that then fails
# go back (vt_swap.tcl). repair_timing cannot serve here: on extracted or estimated parasitics its threshold
# voltage move stopped with EST-0104. The swaps are applied to the routed database in a session of
# its own (eco_apply.tcl).
source [file dirname [info script]]/../vt_swap.tcl
source [file dirname [info script]]/clock_skew.tcl
# The tiles' clock groups move first, since a shifted group changes the paths that the swaps below see
# (clock_skew.tcl).
set swaps [clock_skew::skew_by_vt 10]
# Then the select registers' buffers, which move them against the mean (clock_skew.tcl): port
# registers may lie 5% of the clock's period from it, and the guard keeps 3 ps of that.
lappend swaps {*}[clock_skew::select_port_skew 0.05 3]
lappend swaps {*}[clock_skew::ready_port_skew 0.05 3]
lappend swaps {*}[swap_slew_drivers 2]
lappend swaps {*}[swap_setup_paths 4 500 25]
lappend swaps {*}[revert_hold_paths 500]
puts "ECO: [llength $swaps] cells on a faster threshold voltage"
report_corners
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -violators

write_swaps $swaps $build_dir/eco_swaps.txt
