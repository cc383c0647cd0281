source [file dirname [info script]]/../platform.tcl

read_db $build_dir/floorplan.odb

# PIN ORDER
# Bit k of blk_data and of res_data sit side by side, so every pair is one
# M3 and one M5 pin. The control pins sit in the middle with clk at the centre.
proc bus_bits {pattern} {
  set bits {}
  foreach port [get_ports $pattern] {
    set name [get_name $port]
    regexp {\[(\d+)\]$} $name -> index
    lappend bits [list $index $name]
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}
set blk_data [bus_bits blk_data*]
set res_data [bus_bits res_data*]
if {[llength $blk_data] != [llength $res_data]} {
  error "blk_data and res_data differ in width"
}
set control [concat [bus_bits scan_in*] scan_en blk_valid rst_n clk \
  res_valid [bus_bits res_count*] [bus_bits scan_out*]]
if {[llength $control] % 2} {
  error "odd number of control pins breaks the M3 and M5 pairing"
}

set half [expr {[llength $blk_data] / 2}]
set order {}
foreach blk [lrange $blk_data 0 [expr {$half - 1}]] res [lrange $res_data 0 [expr {$half - 1}]] {
  lappend order $blk $res
}
lappend order {*}$control
foreach blk [lrange $blk_data $half end] res [lrange $res_data $half end] {
  lappend order $blk $res
}
set port_count [llength [get_ports *]]
if {[llength $order] != $port_count} {
  error "pin order holds [llength $order] of $port_count ports"
}

# NORTH EDGE
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set corner_keepout 1.5
set pitch [expr {($die_width - 2 * $corner_keepout) / ([llength $order] - 1)}]
set pin_length 0.4
set tracks {M3 {0.009 0.036 0.018} M5 {0.012 0.048 0.024}}
set pin_file [open $build_dir/pin_order.txt w]
set index 0
foreach name $order {
  set layer [expr {$index % 2 ? "M5" : "M3"}]
  lassign [dict get $tracks $layer] offset track_pitch width
  set x [expr {$corner_keepout + $index * $pitch}]
  set x [expr {$offset + round(($x - $offset) / $track_pitch) * $track_pitch}]
  place_pin -pin_name $name -layer $layer -location [list $x $die_top] \
    -pin_size [list $width $pin_length] -force_to_die_boundary -placed_status
  puts $pin_file [format "%-16s %s %.3f" $name $layer $x]
  incr index
}
close $pin_file
puts "PINS: [llength $order] on the north edge at [format %.3f $pitch] um, order in $build_dir/pin_order.txt"

write_db $build_dir/pins.odb
