source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/../checks.tcl

read_db $build_dir/route.odb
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
# next faster threshold voltage (vt_swap.tcl), then repair_timing may only swap threshold voltages on
# setup paths at SS, which keeps every footprint. The swaps are applied to the routed database in a
# session of its own (eco_apply.tcl).
source [file dirname [info script]]/../vt_swap.tcl
set before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
swap_slew_drivers 2
repair_timing -setup -sequence vt_swap -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal -match_cell_footprint -verbose
set swaps {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "ECO: repair added $name, which would need routing"
  }
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $before $name]} {
    lappend swaps [list $name $master]
  }
}
if {[llength [[ord::get_db_block] getInsts]] != [dict size $before]} {
  error "ECO: repair removed cells, which would need routing"
}
puts "ECO: [llength $swaps] cells on a faster threshold voltage"
report_corners
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -violators

write_swaps $swaps $build_dir/eco_swaps.txt
