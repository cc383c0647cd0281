source [file dirname [info script]]/../platform.tcl
source [file dirname [info script]]/../checks.tcl

read_db $build_dir/pdn.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

check_macros
check_supplies 1

# TILE OUTPUT NETS
# A repair buffer between a tile pin and its clamp would be a PD_TOP gate on a net that floats while
# PD_CMP is off, so these nets are never buffered or resized.
set block [ord::get_db_block]
set tiles [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach tile $tiles {
  foreach iterm [$tile getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}

# PORT BUFFERS
buffer_ports
global_connect

# BIT-SLICE ANCHORS
# The cells that belong to one bit of the buses are placed by script at that
# bit's x before global placement, and held there while the placer fills in
# the logic between them. Left to the placer, they spread along the spine,
# and every stray bit costs a wire along M6 over the tiles.
#   clamps        at their tile pin, in the spine rows next to the tile
#   column ORs    between their two clamps, in the middle rows
#   IN_REG        with the hold register, in bit order over the foot of the
#                 column 1/2 channel
#   output stage  hold and output flops at their output pins
#   port buffers  beside the flops they serve
set tile_of {}
foreach tile $tiles {
  dict set tile_of [$tile getName] $tile
}
proc centre_x {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
proc tile_pin_x {tile name} {
  return [centre_x [[[dict get $::tile_of $tile] findITerm $name] getBBox]]
}

# Rows of each region, bottom up, with the fixed cells in them.
proc region_rows {prefix} {
  set rows [lsort -integer -index 0 [lmap row [$::block getRows] {
    expr {[string match ${prefix}_* [$row getName]] ? [list [lindex [$row getOrigin] 1] $row] : [continue]}
  }]]
  return [lmap entry $rows {lindex $entry 1}]
}
set row_sets {spine_a {} spine_c_band {}}
foreach region [dict keys $row_sets] {
  dict set row_sets $region [region_rows $region]
}
set fixed_cells {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend fixed_cells [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# anchors: region {inst x lowest_row highest_row preferred_row}
set anchors {spine_a {} spine_c_band {}}
set anchor_x {}
proc anchor {region inst x low high preferred} {
  dict lappend ::anchors $region [list $inst $x $low $high $preferred]
  dict set ::anchor_x $inst $x
}
set spine_rows [llength [dict get $row_sets spine_a]]
set band_rows [llength [dict get $row_sets spine_c_band]]
set top_row [expr {$spine_rows - 1}]
set middle_row [expr {$spine_rows / 2}]

# Clamps
foreach tile $tiles {
  set name [$tile getName]
  if {$name in {u_tile_5 u_tile_7}} {
    set rows [list spine_c_band 0 [expr {$band_rows - 1}] [expr {$band_rows - 1}]]
  } elseif {[$tile getOrient] eq "R0"} {
    set rows {spine_a 0 3 0}
  } else {
    set rows [list spine_a [expr {$top_row - 3}] $top_row $top_row]
  }
  foreach iterm [$tile getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      if {[$sink getInst] ne $tile && [$sink isInputSignal]} {
        anchor [lindex $rows 0] [$sink getInst] [centre_x [$iterm getBBox]] {*}[lrange $rows 1 end]
      }
    }
  }
}

# Pair ORs
foreach inst [$block getInsts] {
  if {![string match u_pair_*/* [$inst getName]]} {
    continue
  }
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getFirstOutput] ne "NULL"} {
      set driver [[[$iterm getNet] getFirstOutput] getInst]
      if {[dict exists $anchor_x $driver]} {
        lappend xs [dict get $anchor_x $driver]
      }
    }
  }
  if {[llength $xs] == 0} {
    continue
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  if {[string match u_pair_odd/* [$inst getName]]} {
    anchor spine_c_band $inst $x 0 [expr {$band_rows - 1}] 0
  } else {
    anchor spine_a $inst $x [expr {$middle_row - 6}] [expr {$middle_row + 5}] $middle_row
  }
}

# Input and output registers
# IN_REG and the hold register are spread in bit order from the east of
# column 1 to the east of column 2, over the foot of the column 1/2 channel
# where the odd bits come down from the notch's west edge. Anchored at the
# bit's tile pins above column 2, all 515 odd inputs turned east along spine A
# there and overflowed (run r15), and with only the odd bits moved the west of
# column 2 held both halves at 0.74 density (run r16).
set flop_rows [list 4 [expr {$top_row - 4}] $middle_row]
set tile_width [[[dict get $tile_of u_tile_0] getMaster] getWidth]
set foot_west [expr {[[[dict get $tile_of u_tile_0] getBBox] xMin] + 0.65 * $tile_width}]
set foot_east [expr {[[[dict get $tile_of u_tile_2] getBBox] xMin] + 0.95 * $tile_width}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_input\.(in_reg|beat_hold)\\?\[(\d+)\\?\]} $name -> register bit]} {
    set x [expr {round($foot_west + ($bit % 512 + 0.5) * ($foot_east - $foot_west) / 512)}]
  } elseif {[regexp {^u_output\.(out_data|hold_data)\\?\[(\d+)\\?\]} $name -> register bit]} {
    set x [centre_x [[lindex [[$block findBTerm "out_data\[$bit\]"] getBPins] 0] getBBox]]
  } else {
    continue
  }
  anchor spine_a $inst $x {*}$flop_rows
}

# Port buffers
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match in_data* $name] && ![string match out_data* $name]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set buffer [$iterm getInst]
    if {[$bterm getIoType] eq "OUTPUT"} {
      anchor spine_a $buffer [centre_x [[lindex [$bterm getBPins] 0] getBBox]] 4 $middle_row 4
      continue
    }
    set xs {}
    foreach sink [[[$buffer findITerm Y] getNet] getITerms] {
      if {[dict exists $anchor_x [$sink getInst]]} {
        lappend xs [dict get $anchor_x [$sink getInst]]
      }
    }
    if {[llength $xs]} {
      anchor spine_a $buffer [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $middle_row [expr {$top_row - 4}] [expr {$top_row - 4}]
    }
  }
}

# One pass from west to east, as in Tetris legalization. Each cell takes the
# free site nearest its x among the rows it may use, with one row of
# distance counted as one row height.
proc place_anchors {rows anchors} {
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set next_free [lmap row $rows {[$row getBBox] xMin}]
  set blocked [lmap row $rows {
    set y [[$row getBBox] yMin]
    expr {[dict exists $::fixed_cells $y] ? [lsort -integer -index 0 [dict get $::fixed_cells $y]] : {}}
  }]
  set moved 0
  set displacement 0
  foreach entry [lsort -real -index 1 $anchors] {
    lassign $entry inst x low high preferred
    set width [[$inst getMaster] getWidth]
    set best {}
    for {set r $low} {$r <= $high} {incr r} {
      set box [[lindex $rows $r] getBBox]
      set origin [$box xMin]
      set left [expr {$origin + int(round(($x - $width / 2.0 - $origin) / $site_width)) * $site_width}]
      set left [expr {max($left, [lindex $next_free $r])}]
      foreach span [lindex $blocked $r] {
        if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
          set left [expr {$origin + int(ceil(double([lindex $span 1] - $origin) / $site_width)) * $site_width}]
        }
      }
      if {$left + $width > [$box xMax]} {
        continue
      }
      set cost [expr {abs($left + $width / 2.0 - $x) + abs($r - $preferred) * $row_height}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $r $left]
      }
    }
    if {$best eq {}} {
      error "no room for anchored cell [$inst getName] at x [ord::dbu_to_microns $x]"
    }
    lassign $best cost r left
    set row [lindex $rows $r]
    $inst setOrient [$row getOrient]
    $inst setLocation $left [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lset next_free $r [expr {$left + $width}]
    incr moved
    set displacement [expr {$displacement + abs($left + $width / 2.0 - $x)}]
  }
  return [list $moved $displacement]
}
foreach region {spine_a spine_c_band} {
  lassign [place_anchors [dict get $row_sets $region] [dict get $anchors $region]] count displacement
  puts [format "ANCHORS: %s %d cells, mean x displacement %.2f um" $region $count \
    [expr {$count ? [ord::dbu_to_microns [expr {round($displacement / $count)}]] : 0}]]
}

# GLOBAL PLACEMENT
# With the spine C band and the control strip as fences the placer diverged
# (GPL-0304), so it runs without their groups. Wirelength alone puts those
# cells in their regions, and the groups return for legalization. Timing-driven
# placement doubled the free cells' area with repeaters around the anchors and
# then diverged, so repair waits for the detailed placement stage.
set fences {}
foreach group [$block getGroups] {
  dict set fences [$group getName] [$group getInsts]
  odb::dbGroup_destroy $group
}
global_placement -density 0.70
dict for {name insts} $fences {
  set group [odb::dbGroup_create [$block findRegion $name] $name]
  foreach inst $insts {
    $group addInst $inst
  }
}
foreach region {spine_a spine_c_band} {
  foreach entry [dict get $anchors $region] {
    [lindex $entry 0] setPlacementStatus PLACED
  }
}
global_connect

# SCAN CHAINS
set scan_chains {clk 4 ring_clk 1}
set scan_report $build_dir/scan_chains.txt
source [file dirname [info script]]/../../scan/stitch_chains.tcl

check_supplies 0
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $build_dir/place_gp.odb
