source [file dirname [info script]]/../pnr/platform.tcl

read_db $::env(DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set tile_master [[ord::get_db] findMaster dcc_tile]

# PROBE NETS
# A handful of two-pin nets is enough, since the router sizes every gcell of the grid before it
# routes anything.
set probe_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 2} {
    lappend probe_nets [$net getName]
  }
  if {[llength $probe_nets] == 4} {
    break
  }
}
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layer value} {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0 M7 0} {
  set_global_routing_layer_adjustment $layer $value
}

# M6 AND M5 OVER THE TILE CENTRES
# Blocked tracks show as usage before any net is routed over a tile.
proc grid_index {edges value} {
  set index 0
  foreach edge $edges {
    if {$edge > $value} {
      return [expr {$index - 1}]
    }
    incr index
  }
  return [expr {$index - 1}]
}
set tiles [lsort -dictionary [lmap inst [$block getInsts] {expr {[$inst getMaster] eq $tile_master ? [$inst getName] : [continue]}}]]
foreach type {BLOCK PAD} {
  $tile_master setType $type
  set_nets_to_route $probe_nets
  global_route -allow_congestion
  set grid [$block getGCellGrid]
  foreach layer_name {M5 M6 M7} {
    set layer [$tech findLayer $layer_name]
    set line [format "TILE CAPACITY: %-5s %s blocked/tracks" $type $layer_name]
    foreach name $tiles {
      set box [[$block findInst $name] getBBox]
      set x [grid_index [$grid getGridX] [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [grid_index [$grid getGridY] [expr {([$box yMin] + [$box yMax]) / 2 + [ord::microns_to_dbu 1.3]}]]
      append line [format " %s %.0f/%.0f" [string map {u_tile_ t} $name] [$grid getUsage $layer $x $y] [$grid getCapacity $layer $x $y]]
    }
    puts $line
  }
}
$tile_master setType BLOCK
