# M6 AND M7 OUTSIDE THE TILES
# Bands across the die between and beside the tile rows, and strips up the
# die between and beside the tile columns.
set block [ord::get_db_block]
set die [$block getDieArea]
set tile_boxes [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}
}]
foreach {axis low high} {y yMin yMax x xMin xMax} {
  set ends [lsort -unique -integer [lmap box $tile_boxes {$box $high}]]
  set gaps [list [list [$die $low] [lindex [lsort -integer [lmap box $tile_boxes {$box $low}]] 0]]]
  foreach end $ends {
    set next [$die $high]
    foreach box $tile_boxes {
      if {[$box $low] >= $end} {
        set next [expr {min($next, [$box $low])}]
      }
    }
    if {$next > $end} {
      lappend gaps [list $end $next]
    }
  }
  foreach gap $gaps {
    lassign [lmap value $gap {ord::dbu_to_microns $value}] from to
    if {$axis eq "y"} {
      set region [list [ord::dbu_to_microns [$die xMin]] $from [ord::dbu_to_microns [$die xMax]] $to]
    } else {
      set region [list $from [ord::dbu_to_microns [$die yMin]] $to [ord::dbu_to_microns [$die yMax]]]
    }
    foreach layer {M6 M7} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 0.10
    }
    puts "ADJUSTMENT: M6 and M7 0.10 over [join $region { }]"
  }
}
