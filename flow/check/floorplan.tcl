set root [file normalize [file dirname [info script]]/../..]
set level $::env(LEVEL)
read_db $::env(DB)
set block [ord::get_db_block]
set die [$block getDieArea]

set passed 0
set failed 0
proc result {ok name detail} {
  if {$ok} {
    incr ::passed
    puts [format "PASS  %-24s %s" $name $detail]
  } else {
    incr ::failed
    puts [format "FAIL  %-24s %s" $name $detail]
  }
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}
proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}
proc layer_number {layer} {
  return [string range $layer 1 end]
}
proc signal_pins {} {
  set pins {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      lappend pins [list [$bterm getName] $box [[$box getTechLayer] getName]]
    }
  }
  return $pins
}

# ROUTING LAYERS
# The signal layers that the level's global route sets, its signal pins
# and its supply shapes are held to the specification's routing limits.
set limits [read_text $root/signoff/$level.limits.toml]
regexp {(?n)^top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp {(?n)^top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer
set script $root/flow/pnr/[dict get {dcc_tile tile dcc_top top} $level]/global_route.tcl
if {[regexp {set_routing_layers -signal M\d+-(M\d+)} [read_text $script] -> flow_layer]} {
  result [expr {$flow_layer eq $top_layer}] "routing setting" "signals routed up to $flow_layer, limit $top_layer"
} else {
  result 0 "routing setting" "no signal layers set in $script"
}
set pin_layer 0
foreach pin [signal_pins] {
  set pin_layer [expr {max($pin_layer, [layer_number [lindex $pin 2]])}]
}
result [expr {$pin_layer <= [layer_number $top_layer]}] "signal pin layers" "highest M$pin_layer, limit $top_layer"
set supply_layer 0
set signal_wire_layer 0
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        set supply_layer [expr {max($supply_layer, [layer_number [[$box getTechLayer] getName]])}]
      }
    }
  }
  if {[$net getSigType] ni {POWER GROUND}} {
    foreach guide [$net getGuides] {
      set signal_wire_layer [expr {max($signal_wire_layer, [layer_number [[$guide getLayer] getName]])}]
    }
  }
}
result [expr {$supply_layer == [layer_number $top_supply_layer]}] "supply layers" "grid up to M$supply_layer, limit $top_supply_layer"
result [expr {$signal_wire_layer <= [layer_number $top_layer]}] "signal route layers" \
  [expr {$signal_wire_layer ? "guides up to M$signal_wire_layer" : "not routed yet"}]

# SCAN
# Until the chains are stitched every SDFH loops SI back to its own QN.
set looped 0
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    set scan_input [[$inst findITerm SI] getNet]
    if {$scan_input ne "NULL" && $scan_input eq [[$inst findITerm QN] getNet]} {
      incr looped
    }
  }
}
if {$scan_flops == 0 || $looped} {
  result 0 "scan chains" "unstitched ($looped of $scan_flops scan flops loop SI to QN)"
} else {
  result 1 "scan chains" "$scan_flops scan flops, all stitched"
}

if {$level eq "dcc_tile"} {
  # UTILIZATION
  set core [$block getCoreArea]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set cell_area [expr {$cell_area + [area_of $inst]}]
  }
  set utilization [expr {100 * $cell_area / [um [$core dx]] / [um [$core dy]]}]
  result [expr {$utilization >= 52 && $utilization <= 70}] "utilization" \
    [format "core %.1f%%, target 58%% (-6/+12)" $utilization]

  # PIN EDGE
  set pins [lsort -integer -index 0 [lmap pin [signal_pins] {
    list [lindex [centre [lindex $pin 1]] 0] [lindex $pin 0] [lindex $pin 2] [[lindex $pin 1] yMax]
  }]]
  set off_edge [lmap pin $pins {expr {[lindex $pin 3] == [$die yMax] ? [continue] : [lindex $pin 1]}}]
  result [expr {[llength $off_edge] == 0}] "pin edge" \
    "[expr {[llength $pins] - [llength $off_edge]}] of [llength $pins] pins on the north edge [lrange $off_edge 0 3]"
  set alternating 1
  foreach previous [lrange $pins 0 end-1] next [lrange $pins 1 end] {
    if {[lindex $previous 2] eq [lindex $next 2] || [lindex $next 2] ni {M3 M5}} {
      set alternating 0
    }
  }
  result $alternating "pin layers" "M3 and M5 alternate along the edge"
  set x_of {}
  foreach pin $pins {
    dict set x_of [lindex $pin 1] [lindex $pin 0]
  }
  set apart {}
  foreach name [dict keys $x_of {blk_data*}] {
    regexp {\[(\d+)\]} $name -> bit
    set partner "res_data\[$bit\]"
    if {![dict exists $x_of $partner] || abs([dict get $x_of $name] - [dict get $x_of $partner]) > 500} {
      lappend apart $name
    }
  }
  result [expr {[llength $apart] == 0}] "pin pairs" "bit k of blk_data within 0.5 um of bit k of res_data [lrange $apart 0 3]"
}

if {$level eq "dcc_top"} {
  set notch [lindex [$block getBlockages] 0]
  set notch_box [$notch getBBox]
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set tiles [$inst getName] $inst
    }
  }

  # MACRO ORIENTATIONS
  # Sites are (column, row) from the south-west corner.
  set columns [lsort -integer -unique [lmap inst [dict values $tiles] {lindex [$inst getLocation] 0}]]
  set rows [lsort -integer -unique [lmap inst [dict values $tiles] {lindex [$inst getLocation] 1}]]
  set expected {
    u_tile_0 {1 0 R0} u_tile_1 {0 0 R0} u_tile_2 {2 0 R0} u_tile_3 {0 1 MX}
    u_tile_4 {1 1 MX} u_tile_5 {0 2 MX} u_tile_6 {2 1 MX} u_tile_7 {1 2 MX}
  }
  set wrong {}
  dict for {name site} $expected {
    if {![dict exists $tiles $name]} {
      lappend wrong "$name missing"
      continue
    }
    set inst [dict get $tiles $name]
    lassign [$inst getLocation] x y
    set actual [list [lsearch $columns $x] [lsearch $rows $y] [$inst getOrient]]
    if {$actual ne $site || [$inst getPlacementStatus] ne "FIRM"} {
      lappend wrong "$name at $actual [$inst getPlacementStatus]"
    }
  }
  result [expr {[llength $wrong] == 0 && [dict size $tiles] == 8}] "macro orientations" \
    [expr {[llength $wrong] ? [join $wrong ", "] : "8 tiles FIRM at their sites and orientations"}]

  # KEEP-OUTS
  set intruders {}
  set crowding {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > [$notch_box xMin] && [$box yMax] > [$notch_box yMin]} {
      lappend intruders [$inst getName]
    }
    foreach tile [dict values $tiles] {
      set halo [$tile getHalo]
      set tile_box [$tile getBBox]
      if {[$box xMax] > [$tile_box xMin] - [$halo xMin] && [$box xMin] < [$tile_box xMax] + [$halo xMax]
          && [$box yMax] > [$tile_box yMin] - [$halo yMin] && [$box yMin] < [$tile_box yMax] + [$halo yMax]} {
        lappend crowding [$inst getName]
      }
    }
  }
  set obstructed [lsort -unique [lmap obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    expr {[$box xMin] <= [$notch_box xMin] && [$box yMin] <= [$notch_box yMin] ? [[$box getTechLayer] getName] : [continue]}
  }]]
  result [expr {[llength $intruders] == 0 && [llength $obstructed] == 9}] "notch keep-out" \
    "[llength $intruders] cells in the notch, routing blocked on [llength $obstructed] of M1-M9 [lrange $intruders 0 3]"
  set halos [llength [lmap tile [dict values $tiles] {expr {[$tile getHalo] eq "NULL" ? [continue] : $tile}}]]
  result [expr {[llength $crowding] == 0 && $halos == 8}] "tile halos" \
    "$halos tiles with a halo, [llength $crowding] cells inside one [lrange $crowding 0 3]"

  # UTILIZATION
  # Regions are the row sets of the floorplan, named after them.
  set regions {}
  foreach row [$block getRows] {
    regsub {_\d+$} [$row getName] {} region
    set box [$row getBBox]
    if {![dict exists $regions $region]} {
      dict set regions $region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0.0 0.0]
    }
    lassign [dict get $regions $region] x1 y1 x2 y2 area cells
    dict set regions $region [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}] [expr {$area + [um [$box dx]] * [um [$box dy]]}] 0.0]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lassign [centre [$inst getBBox]] x y
    dict for {region bounds} $regions {
      lassign $bounds x1 y1 x2 y2 area cells
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        dict set regions $region [list $x1 $y1 $x2 $y2 $area [expr {$cells + [area_of $inst]}]]
        break
      }
    }
  }
  foreach region {spine_a spine_c_band control_strip} {
    if {![dict exists $regions $region]} {
      result 0 "utilization $region" "no rows"
      continue
    }
    lassign [dict get $regions $region] x1 y1 x2 y2 area cells
    set utilization [expr {100 * $cells / $area}]
    result [expr {$utilization >= 50 && $utilization <= 68}] "utilization $region" \
      [format "%.1f%% of %.0f um2, target 56%% (-6/+12)" $utilization $area]
  }

  # PIN EDGES
  set column_x [lmap column $columns {um $column}]
  set tile_width [um [[[dict get $tiles u_tile_0] getMaster] getWidth]]
  set notch_x [um [$notch_box xMin]]
  set notch_y [um [$notch_box yMin]]
  set die_top [um [$die yMax]]
  set misplaced {}
  set sides {}
  foreach pin [signal_pins] {
    lassign $pin name box
    lassign [lmap value [centre $box] {um $value}] x y
    set edge other
    if {[$box yMin] == [$die yMin]} {
      set edge south
    } elseif {[$box yMax] == [$die yMax]} {
      set edge north
    } elseif {abs([um [$box yMax]] - $notch_y) < 0.001 && $x >= $notch_x} {
      set edge notch_south
    } elseif {abs([um [$box xMax]] - $notch_x) < 0.001 && $y >= $notch_y} {
      set edge notch_west
    }
    dict set sides $name $edge
    switch -glob $name {
      out_* {
        set ok [expr {$edge eq "south" && $x >= [lindex $column_x 0] && $x <= [lindex $column_x 1] + $tile_width}]
      }
      in_* {
        set ok [expr {$edge in {notch_south notch_west}}]
      }
      clk - rst_n {
        set ok [expr {$edge in {notch_south notch_west} && hypot($x - $notch_x, $y - $notch_y) < 5}]
      }
      ring_* - scan_* - pwr_cmp_good {
        set ok [expr {$edge eq "north" && $x <= [lindex $column_x 0] + $tile_width}]
      }
      default {
        set ok 0
      }
    }
    if {!$ok} {
      lappend misplaced "$name ($edge)"
    }
  }
  set split {}
  foreach name [dict keys $sides {in_data*}] {
    regexp {\[(\d+)\]} $name -> bit
    if {$bit < 512 && [dict get $sides $name] ne [dict get $sides "in_data\[[expr {$bit + 512}]\]"]} {
      lappend split $name
    }
  }
  result [expr {[llength $misplaced] == 0}] "pin edges" \
    "[expr {[dict size $sides] - [llength $misplaced]}] of [dict size $sides] pins on their edges [lrange $misplaced 0 3]"
  result [expr {[llength $split] == 0}] "input bit pairs" "in_data bits k and k+512 share an edge [lrange $split 0 3]"

  # BUMP MAP
  # Every feed point lies on an M9 shape of its net, every rail has bumps,
  # and every tile has its own VDD_CMP and VSS.
  set power_toml [expr {[info exists ::env(POWER_TOML)] ? $::env(POWER_TOML) : "$root/signoff/dcc_top.power.toml"}]
  set points {}
  set net ""
  foreach line [split [read_text $power_toml] \n] {
    if {[regexp {^sources\.(\w+)\s*=} $line -> net]} {
      dict set points $net {}
    } elseif {$net ne "" && [regexp {\["(\w+)",\s*([-\d.]+),\s*([-\d.]+)\]} $line -> layer x y]} {
      dict lappend points $net [list $layer $x $y]
    }
  }
  set off_strap {}
  foreach {net feeds} $points {
    set shapes [concat {*}[lmap wire [[$block findNet $net] getSWires] {$wire getWires}]]
    foreach feed $feeds {
      lassign $feed layer x y
      set on 0
      foreach box $shapes {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer
            && $x >= [um [$box xMin]] && $x <= [um [$box xMax]] && $y >= [um [$box yMin]] && $y <= [um [$box yMax]]} {
          set on 1
          break
        }
      }
      if {!$on} {
        lappend off_strap "$net $x $y"
      }
    }
  }
  set rails [lmap net {VDD VDD_CMP VSS} {expr {[dict exists $points $net] && [llength [dict get $points $net]] ? [continue] : $net}}]
  set bare {}
  dict for {name tile} $tiles {
    set box [$tile getBBox]
    foreach net {VDD_CMP VSS} {
      set inside 0
      foreach feed [expr {[dict exists $points $net] ? [dict get $points $net] : {}}] {
        lassign $feed layer x y
        if {$x >= [um [$box xMin]] && $x <= [um [$box xMax]] && $y >= [um [$box yMin]] && $y <= [um [$box yMax]]} {
          set inside 1
        }
      }
      if {!$inside} {
        lappend bare "$name $net"
      }
    }
  }
  result [expr {[llength $rails] == 0 && [llength $off_strap] == 0}] "bump feed points" \
    "[join [lmap {net feeds} $points {format "%s %d" $net [llength $feeds]}] ", "], rails without bumps: [llength $rails], off a strap: [llength $off_strap] [lrange $off_strap 0 2]"
  result [expr {[llength $bare] == 0}] "bumps per tile" \
    [expr {[llength $bare] ? "missing: [join $bare {, }]" : "every tile has VDD_CMP and VSS bumps"}]
}

puts "$level: $passed passed, $failed failed"
exit [expr {$failed > 0}]
