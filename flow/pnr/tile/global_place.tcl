source [file dirname [info script]]/../platform.tcl
source [file dirname [info script]]/../checks.tcl

read_db $build_dir/pdn.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

check_macros
check_supplies 1

# PORT BUFFERS
buffer_ports
global_connect

# GLOBAL PLACEMENT
global_placement -density 0.70 -timing_driven
global_connect

# SCAN CHAINS
set scan_chains {clk 2}
set scan_report $build_dir/scan_chains.txt
source [file dirname [info script]]/../../scan/stitch_chains.tcl

check_supplies 0
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $build_dir/place_gp.odb
