source [file dirname [info script]]/../platform.tcl

read_db $build_dir/place.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# GLOBAL ROUTE
# Signals stay on M7 and below. M8 and M9 carry power only. A floorplan
# whose overflow ten rounds of rip-up do not clear is rejected, which
# bounds the stage at about a quarter of an hour.

# LAYER ADJUSTMENTS
# The platform's adjustment leaves room for pin access among standard
# cells. M6 and M7 hold no pins in the top (cell pins are on M1 and M2, tile
# pins on M3 and M5), so they are derated less, and over the tiles not at
# all: there they carry only through wires, and the router already takes
# five of every nine M6 tracks over a hard macro for itself.
set adjustment {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0 M7 0}
set_routing_layers -signal M2-M7 -clock M4-M7
dict for {layer value} $adjustment {
  set_global_routing_layer_adjustment $layer $value
}
# A region adjustment of M6 and M7 outside the tiles wrapped the capacity of gcells that the grid
# already fills to about 65,530 tracks (GRT-0113), so none is used.

# TILE CAPACITY
# The global router withholds five of every nine M6 tracks over an instance of a BLOCK master,
# whatever its obstructions, while the detailed router loses only the tile grid's straps there. The
# tile is typed PAD while the global router runs, which keeps its M1 to M5 obstructions and its pin
# access from outside, and is a BLOCK again before anything else reads it.
set tile_master [[ord::get_db] findMaster dcc_tile]
$tile_master setType PAD
file delete -force $build_dir/congestion.rpt
global_route -verbose -congestion_iterations 30 -allow_congestion -congestion_report_file $build_dir/congestion.rpt
$tile_master setType BLOCK
write_db $build_dir/groute.odb

# OVERFLOW
set overflow 0
set congested 0
if {[file exists $build_dir/congestion.rpt]} {
  set congestion [open $build_dir/congestion.rpt]
  while {[gets $congestion line] >= 0} {
    if {[regexp {overflow:(\d+)} $line -> amount]} {
      incr overflow $amount
      incr congested
    }
  }
  close $congestion
}
puts "OVERFLOW: $overflow on $congested congested gcells"

# CUT LOADS
# A cut is a line across the floorplan, made of pieces, each with the
# layers that wires may use there. Wires are the route guides that cross
# the line, and usable tracks are those the power grid and the tile
# obstructions leave free, less the router's layer adjustment.
proc tile_box {index} {
  set box [[[ord::get_db_block] findInst u_tile_$index] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set gcell [[$block getGCellGrid] getGridX]
set gcell_step [expr {[lindex $gcell 1] - [lindex $gcell 0]}]
proc on_gcell_edge {value} {
  return [expr {int(round(double($value) / $::gcell_step)) * $::gcell_step}]
}

set blockers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        dict lappend blockers [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach layer [lsort -unique [lmap obstruction [[$inst getMaster] getObstructions] {[$obstruction getTechLayer] getName}]] {
    dict lappend blockers $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc usable_tracks {layer axis line low high} {
  set track_grid [$::block findTrackGrid [$::tech findLayer $layer]]
  set positions [expr {$axis eq "y" ? [$track_grid getGridX] : [$track_grid getGridY]}]
  set rects {}
  foreach rect [expr {[dict exists $::blockers $layer] ? [dict get $::blockers $layer] : {}}] {
    lassign $rect x1 y1 x2 y2
    if {$axis eq "y" && $y1 < $line && $y2 > $line} {
      lappend rects [list $x1 $x2]
    } elseif {$axis eq "x" && $x1 < $line && $x2 > $line} {
      lappend rects [list $y1 $y2]
    }
  }
  set free 0
  foreach position $positions {
    if {$position < $low || $position > $high} {
      continue
    }
    set blocked 0
    foreach span $rects {
      if {$position >= [lindex $span 0] && $position <= [lindex $span 1]} {
        set blocked 1
        break
      }
    }
    incr free [expr {!$blocked}]
  }
  return [expr {int($free * (1 - [dict get $::adjustment $layer]))}]
}

proc crossing_wires {layers axis line low high} {
  set count 0
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ni $layers} {
        continue
      }
      set box [$guide getBox]
      if {$axis eq "y"} {
        set across [expr {[$box yMin] < $line && [$box yMax] > $line}]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      } else {
        set across [expr {[$box xMin] < $line && [$box xMax] > $line}]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      if {$across && $centre >= $low && $centre <= $high} {
        incr count
      }
    }
  }
  return $count
}

# A cut along y is a horizontal line at y = line, crossed by vertical wires.
lassign [tile_box 0] t0x1 t0y1 t0x2 t0y2
lassign [tile_box 1] t1x1 t1y1 t1x2 t1y2
lassign [tile_box 2] t2x1 t2y1 t2x2 t2y2
lassign [tile_box 3] t3x1 t3y1 t3x2 t3y2
lassign [tile_box 4] t4x1 t4y1 t4x2 t4y2
lassign [tile_box 6] t6x1 t6y1 t6x2 t6y2
set spine_a [list [expr {$t0y2 + 1}] [expr {$t4y1 - 1}]]
set cuts [list \
  "notch south edge across tile 6" y [on_gcell_edge [expr {($t6y1 + $t6y2) / 2}]] \
    [list [list M7 $t6x1 $t6x2]] \
  "notch west edge down the column 1/2 channel and tile 4" y [on_gcell_edge [expr {($t4y1 + $t4y2) / 2}]] \
    [list [list M7 $t4x1 $t4x2] [list {M3 M5 M7} $t4x2 $t6x1]] \
  "spine A between columns 0 and 1" x [on_gcell_edge [expr {($t1x2 + $t0x1) / 2}]] \
    [list [list M6 $t1y1 $t3y2] [list {M2 M4} {*}$spine_a]] \
  "spine A between columns 1 and 2" x [on_gcell_edge [expr {($t0x2 + $t2x1) / 2}]] \
    [list [list M6 $t0y1 $t4y2] [list {M2 M4} {*}$spine_a]] \
  "spine A to spine C, column 0/1 channel and tile 3" y [on_gcell_edge [expr {($t3y1 + $t3y2) / 2}]] \
    [list [list M7 $t3x1 $t3x2] [list {M3 M5 M7} $t3x2 $t4x1]] \
  "output stage to the south edge across tiles 1 and 0" y [on_gcell_edge [expr {($t0y1 + $t0y2) / 2}]] \
    [list [list M7 $t1x1 $t1x2] [list {M3 M5 M7} $t1x2 $t0x1] [list M7 $t0x1 $t0x2]] \
]
# LAYER OVERFLOW BY REGION
# Overflow of each layer, over each tile and over the top-logic regions
# and channels, from the router's own gcell capacities and usages.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set tile_names [lsort -dictionary [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]]
set report [open $build_dir/layer_overflow.txt w]
puts $report [format "%-6s %10s %10s %s" Layer "Top logic" "Tiles" "Per tile"]
set tile_insts [lmap name $tile_names {$block findInst $name}]
foreach layer_name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  set outside 0
  set per_tile [lrepeat [llength $tile_names] 0]
  for {set i 0} {$i < [llength $grid_x]} {incr i} {
    set x [lindex $grid_x $i]
    for {set j 0} {$j < [llength $grid_y]} {incr j} {
      set excess [expr {[$grid getUsage $layer $i $j] - [$grid getCapacity $layer $i $j]}]
      if {$excess <= 0} {
        continue
      }
      set y [lindex $grid_y $j]
      set owner -1
      set k 0
      foreach tile $tile_insts {
        set box [$tile getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          set owner $k
          break
        }
        incr k
      }
      if {$owner < 0} {
        set outside [expr {$outside + $excess}]
      } else {
        lset per_tile $owner [expr {[lindex $per_tile $owner] + $excess}]
      }
    }
  }
  set row [format "%-6s %10.0f %10.0f %s" $layer_name $outside [tcl::mathop::+ {*}$per_tile] \
    [join [lmap name $tile_names value $per_tile {format "%s:%.0f" [string map {u_tile_ t} $name] $value}]]]
  puts $report $row
  puts "LAYER OVERFLOW: $row"
}
close $report

set report [open $build_dir/cut_loads.txt w]
puts $report [format "%-56s %-12s %8s %6s %6s" Cut Layers Usable Wires Load]
foreach {name axis line pieces} $cuts {
  set usable 0
  set wires 0
  set layer_names {}
  foreach piece $pieces {
    lassign $piece layers low high
    foreach layer $layers {
      incr usable [usable_tracks $layer $axis $line $low $high]
    }
    incr wires [crossing_wires $layers $axis $line $low $high]
    lappend layer_names {*}$layers
  }
  set row [format "%-56s %-12s %8d %6d %5.0f%%" $name [join [lsort -unique $layer_names] ,] $usable $wires [expr {100.0 * $wires / max($usable, 1)}]]
  puts $report $row
  puts "CUT: $row"
}
close $report

if {$overflow > 0} {
  error "global route overflow $overflow, the floorplan is not accepted"
}
