source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/checks.tcl

# ECO_SOURCE names the routed database that the swaps apply to: the top's metal ECO writes
# route_eco.odb, and the tile has none.
read_db $build_dir/[expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "route.odb"}]
set block [ord::get_db_block]
set db [ord::get_db]

# THRESHOLD VOLTAGE SWAPS
# The swaps that the ECO stage wrote, applied to the routed database. The cells keep their place and
# footprint, so the route stays as it is.
set swaps [open $build_dir/eco_swaps.txt]
set count 0
while {[gets $swaps line] >= 0} {
  lassign $line name master
  set inst [$block findInst $name]
  set cell [$db findMaster $master]
  if {$inst eq "NULL" || $cell eq "NULL"} {
    error "ECO: cannot swap $name to $master"
  }
  if {![$inst swapMaster $cell]} {
    error "ECO: $name does not fit $master"
  }
  incr count
}
close $swaps
puts "ECO: $count drivers swapped"

global_connect
check_supplies 1
if {![design_is_routed]} {
  error "unrouted nets after the ECO"
}
write_db $build_dir/eco.odb
