source [file dirname [info script]]/corners.tcl

# WIRE PARASITICS OF THE ROUTED TOP
# For every routed signal net of the routed top: its total wire resistance and capacitance in the
# extracted parasitics (RC_SPEF, slow corner) and its routed length on each layer. fit_layer_rc.py
# fits the layer values of layer_rc.tcl to these rows.
read_db $::env(RC_DB)
read_spef -corner slow $::env(RC_SPEF)
set tech [ord::get_db_tech]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] != 0} {
    lappend layers [$layer getNumber] [$layer getName]
  }
}
set scene [lindex [sta::scenes] 0]
set out [open $::env(RC_CSV) w]
puts $out "net,resistance_ohm,capacitance_f,[join [lmap {number name} $layers {set name}] ,]"
set count 0
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] ne "SIGNAL" || [$db_net getWire] eq "NULL"} {
    continue
  }
  set lengths [drt::route_layer_lengths [$db_net getWire]]
  set row [list [get_full_name $net] [rsz::sum_parasitic_network_resist $net] [$net wire_capacitance $scene max]]
  foreach {number name} $layers {
    lappend row [ord::dbu_to_microns [lindex $lengths $number]]
  }
  puts $out [join $row ,]
  incr count
}
close $out
if {$count < 1000} {
  error "correlate_rc: only $count routed signal nets in $::env(RC_DB)"
}
puts "CORRELATE RC: $count routed signal nets written to $::env(RC_CSV)"
