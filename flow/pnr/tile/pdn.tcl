source [file dirname [info script]]/../platform.tcl

read_db $build_dir/pins.odb

# SUPPLY NETS
add_global_connection -net VDD_CMP -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD_CMP -ground VSS

# TILE GRID
# The M5 straps are the tile's supply pins. They stop at the core edge, so
# the pin band above stays free for the signal pins on M5.
define_pdn_grid -name tile_grid -voltage_domains CORE -pins M5
add_pdn_stripe -grid tile_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_connect -grid tile_grid -layers {M1 M2}
add_pdn_connect -grid tile_grid -layers {M2 M5}
pdngen

check_power_grid -net VDD_CMP
check_power_grid -net VSS

write_db $build_dir/pdn.odb
