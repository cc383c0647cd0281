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
# With the spine C band and the control strip as fences the placer diverged
# (GPL-0304), so it runs without their groups. Wirelength alone puts those
# cells in their regions, and the groups return for legalization.
set block [ord::get_db_block]
set fences {}
foreach group [$block getGroups] {
  dict set fences [$group getName] [$group getInsts]
  odb::dbGroup_destroy $group
}
global_placement -density 0.70 -timing_driven
dict for {name insts} $fences {
  set group [odb::dbGroup_create [$block findRegion $name] $name]
  foreach inst $insts {
    $group addInst $inst
  }
}
global_connect

# SCAN CHAINS
set scan_chains {clk 4 ring_clk 1}
set scan_report $build_dir/scan_chains.txt
source [file dirname [info script]]/../../scan/stitch_chains.tcl

check_supplies 0
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $build_dir/place_gp.odb
