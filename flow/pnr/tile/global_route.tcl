source [file dirname [info script]]/../platform.tcl

read_db $build_dir/place.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

# GLOBAL ROUTE
# The tile routes on M5 and below, so the top keeps M6 and M7 over it.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25
file delete -force $build_dir/congestion.rpt
global_route -verbose -allow_congestion -congestion_report_file $build_dir/congestion.rpt
write_db $build_dir/groute.odb

set overflow 0
if {[file exists $build_dir/congestion.rpt]} {
  set report [open $build_dir/congestion.rpt]
  while {[gets $report line] >= 0} {
    if {[regexp {overflow:(\d+)} $line -> amount]} {
      incr overflow $amount
    }
  }
  close $report
}
puts "OVERFLOW: $overflow"
if {$overflow > 0} {
  error "global route overflow $overflow"
}
