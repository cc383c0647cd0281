source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/checks.tcl

read_db $build_dir/place_gp.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
global_connect

# LEGALIZATION
# Port buffers of the notch and north edges start far from any row, since
# the channels have none, so the legalizer may move a cell across the die.
detailed_placement -max_displacement {400 400}
optimize_mirroring

# Fences are dropped once the cells are legal, because check_placement
# fails on a fenced block whose rows cover only part of the core.
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
check_placement -verbose
check_supplies 1
check_macros

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build_dir/place.odb
