source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/../checks.tcl

read_db $build_dir/place.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# CLOCK WIRES
# The platform's clock wire estimate is 51 ohm/um, while the trunks run on
# M4 and M5, so the tree is built and timed with M5's own resistance.
set_wire_rc -clock -layer M5

# CLOCK TREE
# The 31 clock gates stay where they are, and the tree balances their
# gated flops against the free-running ones.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_buffer BUFx4_ASAP7_75t_L \
  -repair_clock_nets
estimate_parasitics -placement
detailed_placement
report_clock_skew -setup
report_clock_latency

# PROPAGATED CLOCKS
# The port delays count from the mean clock arrival at the registers, so the
# constraints are read again once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_corners

# TIMING REPAIR
# Hold is repaired to 5 ps above the 8 ps uncertainty, the most that flat timing has been seen to lose
# inside a block. A margin of 15 ps took 5,364 hold buffers and eight points of utilization.
repair_design
repair_timing -setup -hold -setup_margin 10 -hold_margin 5 -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies 1

estimate_parasitics -placement
report_design_area
report_corners

write_db $build_dir/cts.odb
