source [file dirname [info script]]/../platform.tcl

read_db $build_dir/floorplan.odb
set block [ord::get_db_block]

proc bus_bits {pattern} {
  set bits {}
  foreach port [get_ports $pattern] {
    set name [get_name $port]
    regexp {\[(\d+)\]$} $name -> index
    lappend bits [list $index $name]
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# OUTLINE
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set notch [lindex [$block getBlockages] 0]
set notch_x [ord::dbu_to_microns [[$notch getBBox] xMin]]
set notch_y [ord::dbu_to_microns [[$notch getBBox] yMin]]
set tile_width [ord::dbu_to_microns [[[$block findInst u_tile_0] getMaster] getWidth]]
set column_1 [ord::dbu_to_microns [lindex [[$block findInst u_tile_0] getLocation] 0]]
set column_2 [ord::dbu_to_microns [lindex [[$block findInst u_tile_2] getLocation] 0]]
set column_0 [ord::dbu_to_microns [lindex [[$block findInst u_tile_1] getLocation] 0]]

# TILE PIN OFFSETS
# The data pins of a tile keep the same x offsets in every orientation.
set tile_master [[$block findInst u_tile_0] getMaster]
proc tile_pin_x {name} {
  set box [lindex [[lindex [[$::tile_master findMTerm $name] getMPins] 0] getGeometry] 0]
  return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

set tracks {M4 {0.012 0.048 0.024} M5 {0.012 0.048 0.024} M6 {0.016 0.064 0.032} M7 {0.016 0.064 0.032}}
set pin_length 0.4
set pin_file [open $build_dir/pin_order.txt w]
set placed {}
proc place_one {name layer edge along fixed} {
  lassign [dict get $::tracks $layer] offset track_pitch width
  set along [expr {$offset + round(($along - $offset) / $track_pitch) * $track_pitch}]
  switch $edge {
    south { set location [list $along [expr {$fixed + $::pin_length / 2}]]; set size [list $width $::pin_length] }
    north { set location [list $along [expr {$fixed - $::pin_length / 2}]]; set size [list $width $::pin_length] }
    notch_south { set location [list $along [expr {$fixed - $::pin_length / 2}]]; set size [list $width $::pin_length] }
    notch_west { set location [list [expr {$fixed - $::pin_length / 2}] $along]; set size [list $::pin_length $width] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
  puts $::pin_file [format "%-22s %-11s %s %.3f %.3f" $name $edge $layer {*}$location]
  lappend ::placed $name
}

# Pins spread evenly along a stretch of edge, their layers alternating.
proc place_row {names layers edge start end fixed} {
  set pitch [expr {[llength $names] > 1 ? ($end - $start) / ([llength $names] - 1) : 0}]
  set index 0
  foreach name $names {
    place_one $name [lindex $layers [expr {$index % [llength $layers]}]] $edge [expr {$start + $index * $pitch}] $fixed
    incr index
  }
}

# BLOCK OUTPUT
# The output pins lie under column 0 and the west part of column 1, with bits
# k and k+512 side by side. The output stage sits over its pins, so it fills
# spine A above the light column 0 and leaves the foot of the column 1/2
# channel to the input stage. Under column 1 and the channel, as first
# planned, spine A there reached 0.86 density and did not route (run r14).
# Pins follow the tile's result pins in order and spread evenly over the
# free M7 tracks, which leaves the tile grid's M7 straps (2.7 um into each
# tile, then every 10.8 um) clear, so every output runs straight down.
set strap_offset 2.7
set strap_pitch 10.8
set strap_span {-0.4 1.05}          ;# strap pair and a track of clearance
set output_end 0.6                  ;# fraction of column 1
set out_pins {}
set out_data [bus_bits out_data*]
set half [expr {[llength $out_data] / 2}]
for {set k 0} {$k < $half} {incr k} {
  set offset [tile_pin_x "res_data\[$k\]"]
  lappend out_pins [list $offset 0 [lindex $out_data $k]] [list $offset 1 [lindex $out_data [expr {$k + $half}]]]
}
lappend out_pins [list [tile_pin_x res_valid] 0 out_valid]
set index 0
foreach name [bus_bits out_sector_count*] {
  lappend out_pins [list [tile_pin_x "res_count\[$index\]"] 0 $name]
  incr index
}
foreach name [bus_bits out_sector_en*] {
  lappend out_pins [list [tile_pin_x res_valid] 1 $name]
}
set out_pins [lmap pin [lsort -real -index 0 [lsort -integer -index 1 $out_pins]] {lindex $pin 2}]

lassign [dict get $tracks M7] track_offset track_pitch
set slots {}
for {set x [expr {$track_offset + ceil(($column_0 + 0.2 - $track_offset) / $track_pitch) * $track_pitch}]} \
    {$x < $column_1 + $output_end * $tile_width} {set x [expr {$x + $track_pitch}]} {
  set tile_x [expr {$x < $column_1 ? $column_0 : $column_1}]
  set into [expr {fmod($x - $tile_x - $strap_offset, $strap_pitch)}]
  set over_strap [expr {$x < $tile_x + $tile_width && ($into > [lindex $strap_span 0] + $strap_pitch || \
    ($into > [lindex $strap_span 0] && $into < [lindex $strap_span 1]))}]
  if {!$over_strap} {
    lappend slots $x
  }
}
if {[llength $slots] < [llength $out_pins]} {
  error "[llength $out_pins] output pins for [llength $slots] free M7 tracks"
}
set step [expr {double([llength $slots] - 1) / ([llength $out_pins] - 1)}]
set index 0
foreach name $out_pins {
  place_one $name M7 south [lindex $slots [expr {int(round($index * $step))}]] 0
  incr index
}
puts "PINS: south edge [llength $out_pins] outputs on [llength $slots] free M7 tracks"

# BLOCK INPUT
# Bits k and k+512 share an edge. Even bits enter on the notch's south
# edge, each pair straight above bit k of tile 6's block pins, and odd
# bits on its west edge, which faces the column 1/2 channel.
set in_data [bus_bits in_data*]
set half [expr {[llength $in_data] / 2}]
place_one clk M7 notch_south [expr {$notch_x + 0.5}] $notch_y
set notch_west [list rst_n in_valid in_ready]
for {set k 0} {$k < $half} {incr k} {
  if {$k % 2} {
    lappend notch_west [lindex $in_data $k] [lindex $in_data [expr {$k + $half}]]
    continue
  }
  place_one [lindex $in_data $k] M7 notch_south [expr {$column_2 + [tile_pin_x "blk_data\[$k\]"]}] $notch_y
  place_one [lindex $in_data [expr {$k + $half}]] M7 notch_south [expr {$column_2 + [tile_pin_x "res_data\[$k\]"]}] $notch_y
}
place_row $notch_west {M4 M6} notch_west [expr {$notch_y + 0.5}] [expr {$die_height - 1.0}] $notch_x
puts "PINS: notch south edge [expr {[llength $in_data] / 2 + 1}] pins, notch west edge [llength $notch_west] pins"

# RING, TEST AND POWER CONTROL
set north [concat ring_clk ring_rst_n ring_in_valid [bus_bits ring_in_data*] ring_out_valid [bus_bits ring_out_data*] \
  pwr_cmp_good scan_en scan_mode [bus_bits scan_in*] [bus_bits scan_out*]]
place_row $north {M7} north [expr {$column_0 + 1.0}] [expr {$column_0 + $tile_width - 1.0}] $die_height
close $pin_file

set port_count [llength [get_ports *]]
if {[llength [lsort -unique $placed]] != $port_count} {
  set missing [lmap port [get_ports *] {expr {[get_name $port] in $placed ? [continue] : [get_name $port]}}]
  error "[llength $placed] pins placed for $port_count ports, missing: $missing"
}
puts "PINS: $port_count placed, order in $build_dir/pin_order.txt"

write_db $build_dir/pins.odb
