source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/../checks.tcl

read_db $build_dir/route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# EXTRACTED PARASITICS
# Each corner reads the extracted file itself, as in the final stage.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
read_spef -corner slow $build_dir/eco.spef
read_spef -corner fast $build_dir/eco.spef
report_corners

# SLEW REPAIR BY THRESHOLD VOLTAGE
# Extraction sees more wire capacitance than the estimate that repair used, which leaves a few dozen
# pins past the library's 320 ps slew limit. Each such net's driver moves to the next faster
# threshold voltage (vt_swap.tcl), in two rounds at most.
source [file dirname [info script]]/../vt_swap.tcl
set swaps [swap_slew_drivers 2]

report_corners
report_check_types -max_slew -max_capacitance -violators

write_swaps $swaps $build_dir/eco_swaps.txt
