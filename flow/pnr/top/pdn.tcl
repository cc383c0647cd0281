source [file dirname [info script]]/../platform.tcl

read_db $build_dir/pins.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc um {value} {
  return [ord::dbu_to_microns $value]
}
proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

# SUPPLY NETS
# Top cells and taps are on VDD, the tiles on VDD_CMP, and VSS is common.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_CMP -inst_pattern {u_tile_.*} -pin_pattern {^VDD_CMP$} -power
add_global_connection -net VSS -inst_pattern {u_tile_.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_CMP

# FLOORPLAN BANDS
# Bands follow the floorplan: tile sites, the spines and the control strip
# across, tile columns and the channels up. Halos separate them.
set halo 0.54
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set notch_box [[lindex [$block getBlockages] 0] getBBox]
set notch_x [um [$notch_box xMin]]
set notch_y [um [$notch_box yMin]]
set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend tile_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set columns [lsort -real -unique [lmap box $tile_boxes {lindex $box 0}]]
set rows [lsort -real -unique [lmap box $tile_boxes {lindex $box 1}]]
set tile_width [expr {[lindex $tile_boxes 0 2] - [lindex $tile_boxes 0 0]}]
set tile_height [expr {[lindex $tile_boxes 0 3] - [lindex $tile_boxes 0 1]}]

set across {}
foreach y $rows {
  lappend across [list tiles $y [expr {$y + $tile_height}]]
}
foreach lower [lrange $rows 0 end-1] upper [lrange $rows 1 end] {
  lappend across [list top [expr {$lower + $tile_height + $halo}] [expr {$upper - $halo}]]
}
lappend across [list top [expr {[lindex $rows end] + $tile_height + $halo}] $die_height]
set up {}
foreach x $columns {
  lappend up [list tiles $x [expr {$x + $tile_width}]]
}
foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
  lappend up [list top [expr {$left + $tile_width + $halo}] [expr {$right - $halo}]]
}

proc over_tile {x1 y1 x2 y2} {
  foreach box $::tile_boxes {
    lassign $box tx1 ty1 tx2 ty2
    if {$x1 > $tx1 - 0.001 && $x2 < $tx2 + 0.001 && $y1 > $ty1 - 0.001 && $y2 < $ty2 + 0.001} {
      return 1
    }
  }
  return 0
}
proc in_notch {x1 y1 x2 y2} {
  return [expr {$x2 > $::notch_x && $y2 > $::notch_y}]
}

# BUMP MAP
# Bumps sit on a 50 um grid with one row on the centreline of spine A. The
# column offset is the one that puts two columns of pads over every tile
# with the widest margin to the tile edges. A pad over a tile carries VDD_CMP
# on the site nearest the tile's centre and VSS on the other. The tiles
# under the notch swap the two, so that VSS sites lie above and below the
# east end of spine A. Over top logic every third column carries VSS and
# the others VDD, because VSS also draws on the tiles' sites. Pads are
# 24 um wide, about half the pitch. At 16 um each fed seven straps, and
# the static drop read 2.39%, 3.33% and 2.05% on VDD, VSS and VDD_CMP
# (run r39), where 24 um pads with the grid below read 1.65%, 1.82% and
# 1.70% on r39's placement (the grid probe of r39's record).
set bump_pitch 50.0
set pad 24.0
set spine_a [lsearch -inline -index 0 $across top]
set bump_y0 [expr {([lindex $spine_a 1] + [lindex $spine_a 2]) / 2}]
proc pad_tile {x y} {
  set half [expr {$::pad / 2}]
  foreach box $::tile_boxes {
    lassign $box tx1 ty1 tx2 ty2
    if {$x >= $tx1 && $x <= $tx2 && $y >= $ty1 && $y <= $ty2} {
      return [list [expr {min($x - $half - $tx1, $tx2 - $x - $half)}] $box]
    }
  }
  return {}
}
proc bump_sites {offset} {
  set half [expr {$::pad / 2}]
  set sites {}
  set first_row [expr {-int(floor(($::bump_y0 - $half) / $::bump_pitch))}]
  for {set j $first_row} {$::bump_y0 + $j * $::bump_pitch + $half <= $::die_height} {incr j} {
    set y [expr {$::bump_y0 + $j * $::bump_pitch}]
    for {set i 0} {$offset + $i * $::bump_pitch + $half <= $::die_width} {incr i} {
      set x [expr {$offset + $i * $::bump_pitch}]
      if {$x - $half < 0 || [in_notch [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]} {
        continue
      }
      lappend sites [list $i $j $x $y [pad_tile $x $y]]
    }
  }
  return $sites
}
set best_margin -1
for {set offset [expr {$pad / 2}]} {$offset < $pad / 2 + $bump_pitch} {set offset [expr {$offset + 0.054}]} {
  set margin 1e9
  foreach box $tile_boxes {
    set over [lsearch -all -inline -exact -index 4 [lmap site [bump_sites $offset] {
      expr {[llength [lindex $site 4]] ? [list {*}[lrange $site 0 3] [lindex $site 4 1] [lindex $site 4 0]] : [continue]}
    }] $box]
    if {[llength $over] < 2} {
      set margin -1
      break
    }
    set margin [expr {min($margin, [tcl::mathfunc::min {*}[lmap site $over {lindex $site 5}]])}]
  }
  if {$margin > $best_margin} {
    set best_margin $margin
    set bump_x0 $offset
  }
}
if {$best_margin < 0} {
  error "no column offset of the bump grid leaves two sites over every tile"
}
puts [format "BUMPS: rows from y %.3f, columns from x %.3f, pads at least %.2f um inside their tiles" $bump_y0 $bump_x0 $best_margin]

set sites [bump_sites $bump_x0]
set bumps {}
foreach site $sites {
  lassign $site i j x y tile
  if {[llength $tile]} {
    lassign $tile margin box
    set widest [tcl::mathfunc::max {*}[lmap other $sites {expr {[lindex $other 4 1] eq $box ? [lindex $other 4 0] : [continue]}}]]
    set central [expr {$margin == $widest}]
    if {[lindex $box 2] > $notch_x} {
      set central [expr {!$central}]
    }
    set net [expr {$central ? "VDD_CMP" : "VSS"}]
  } else {
    set net [expr {$i % 3 == 1 ? "VSS" : "VDD"}]
  }
  lappend bumps [list $net $x $y [lindex $tile 1]]
}
foreach box $tile_boxes {
  foreach net {VDD_CMP VSS} {
    if {[llength [lsearch -all -exact -index 0 [lsearch -all -inline -exact -index 3 $bumps $box] $net]] == 0} {
      error "tile at [lrange $box 0 1] has no $net bump"
    }
  }
}

# M8 AND M9 MESH
# Drawn as shapes, since pdngen leaves a gap between a macro grid and the
# core grid, and VSS must run through. VSS straps run through except under
# the pads of other nets. Power straps are VDD_CMP over the tile rows and
# VDD over the spines and the control strip. Each channel carries one VDD
# strap, which joins spine C and the control strip to spine A, and one
# VDD_CMP strap, which joins the tile rows into one VDD_CMP mesh. Straps
# keep the 1.0 um that the rule deck asks between long M8 and M9 edges.
# Over the tiles and spines they are 2.0 um wide, the layers' maximum, at
# 6.0 um pitch. A channel has room for only one such pair, so the channels
# keep straps of 1.4 um at 4.8 um pitch, two pairs each.
set strap_width 2.0
set strap_pitch 6.0
set channel_strap_width 1.4
set channel_strap_pitch 4.8
foreach net {VDD VDD_CMP VSS} {
  set swire($net) [odb::dbSWire_create [$block findNet $net] ROUTED]
}
proc strap {net layer x1 y1 x2 y2} {
  odb::dbSBox_create $::swire($net) [$::tech findLayer $layer] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2] STRIPE
}
# Under a pad every M9 strap takes the pad's net, so that each bump feeds
# about seven straps instead of three. A strap of another net stops 1.0 um
# short of the pad and leaves out stubs shorter than one pitch.
proc m9_strap {net x1 y1 x2 y2} {
  set pieces {}
  foreach bump $::bumps {
    lassign $bump bump_net bump_x bump_y
    if {$bump_net eq $net || abs($bump_x - ($x1 + $x2) / 2) > $::pad / 2} {
      continue
    }
    set band_low 0
    set band_high 0
    set nearest 1e9
    foreach band $::across {
      lassign $band kind low high
      set distance [expr {$bump_y < $low ? $low - $bump_y : ($bump_y > $high ? $bump_y - $high : 0)}]
      if {$distance < $nearest} {
        set nearest $distance
        set band_low $low
        set band_high $high
      }
    }
    set low [expr {max($y1, $band_low, $bump_y - $::pad / 2)}]
    set high [expr {min($y2, $band_high, $bump_y + $::pad / 2)}]
    if {$high - $low > 2.0} {
      lappend pieces [list $low $high $bump_net]
    }
  }
  set y $y1
  foreach piece [lsort -real -index 0 $pieces] {
    lassign $piece low high piece_net
    if {$low - 1.0 - $y > $::strap_pitch} {
      strap $net M9 $x1 $y $x2 [expr {$low - 1.0}]
    }
    strap $piece_net M9 $x1 $low $x2 $high
    set y [expr {$high + 1.0}]
  }
  if {$y2 - $y > $::strap_pitch} {
    strap $net M9 $x1 $y $x2 $y2
  }
}
proc strap_starts {low high width pitch} {
  set pairs [expr {int(($high - $low + $pitch / 2 - $width) / $pitch)}]
  set first [on_grid [expr {($low + $high - $pairs * $pitch + $pitch / 2 - $width) / 2}]]
  return [lmap i [lsearch -all [lrepeat $pairs x] x] {expr {$first + $i * $pitch}}]
}
proc on_grid {value} {
  return [expr {round($value / 0.004) * 0.004}]
}

foreach band $across {
  lassign $band kind y1 y2
  set net [expr {$kind eq "top" ? "VDD" : "VDD_CMP"}]
  set row_low $y2
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box yMin]] >= $y1 - 0.001 && [um [$box yMax]] <= $y2 + 0.001} {
      set row_low [expr {min($row_low, [um [$box yMin]])}]
    }
  }

  # Spine C band: its rows fill only the top of the spine, so a pair of
  # narrow straps, each under 1.0 um and 0.5 um apart, lies on the rows and
  # the rest of the spine takes straps at 1.0 um spacing.
  if {$kind eq "top" && $row_low > $y1 + $strap_pitch} {
    set narrow [expr {min(floor(($y2 - $row_low - 0.5) / 2 / 0.004) * 0.004, 0.96)}]
    set power_y [on_grid [expr {$y2 - 2 * $narrow - 0.5}]]
    set vss_y [on_grid [expr {$y2 - $narrow}]]
    strap VDD M8 0 $power_y $die_width [expr {$power_y + $narrow}]
    strap VSS M8 0 $vss_y $die_width [expr {$vss_y + $narrow}]
    set y [expr {$power_y - 1.0}]
    set net VDD
    while {$y - $strap_width >= $y1} {
      set net [expr {$net eq "VDD" ? "VSS" : "VDD"}]
      set strap_y [on_grid [expr {$y - $strap_width}]]
      strap $net M8 0 $strap_y $die_width [expr {$strap_y + $strap_width}]
      set y [expr {$strap_y - 1.0}]
    }
    continue
  }

  # Spine A, the band of the bump row: six straps as wide as the spine
  # allows carry the spine's current along it. VSS also reaches the spine
  # down the M9 straps from the tiles' sites.
  if {$kind eq "top" && $y1 < $bump_y0 && $y2 > $bump_y0} {
    set nets {VSS VDD VSS VDD VDD VSS}
    set gap [expr {($y2 - $y1 - [llength $nets] * $strap_width) / ([llength $nets] - 1)}]
    if {$gap < 1.0} {
      error "spine A is too narrow for [llength $nets] M8 straps"
    }
    set y $y1
    foreach net $nets {
      set strap_y [on_grid $y]
      strap $net M8 0 $strap_y $die_width [expr {$strap_y + $strap_width}]
      set y [expr {$y + $strap_width + $gap}]
    }
    continue
  }
  foreach start [strap_starts $y1 $y2 $strap_width $strap_pitch] {
    set vss_y [on_grid $start]
    set power_y [on_grid [expr {$vss_y + $strap_pitch / 2}]]
    set right [expr {[in_notch 0 $vss_y $die_width [expr {$power_y + $strap_width}]] ? $notch_x - $halo : $die_width}]
    strap VSS M8 0 $vss_y $right [expr {$vss_y + $strap_width}]
    strap $net M8 0 $power_y $right [expr {$power_y + $strap_width}]
  }
}

foreach zone $up {
  lassign $zone kind x1 x2
  set width [expr {$kind eq "top" ? $channel_strap_width : $strap_width}]
  set pitch [expr {$kind eq "top" ? $channel_strap_pitch : $strap_pitch}]
  set index 0
  foreach start [strap_starts $x1 $x2 $width $pitch] {
    set vss_x [on_grid $start]
    set power_x [on_grid [expr {$vss_x + $pitch / 2}]]
    set top [expr {[in_notch $vss_x 0 [expr {$power_x + $width}] $die_height] ? $notch_y - $halo : $die_height}]
    m9_strap VSS $vss_x 0 [expr {$vss_x + $width}] $top
    if {$kind eq "top"} {
      m9_strap [expr {$index % 2 ? "VDD_CMP" : "VDD"}] $power_x 0 [expr {$power_x + $width}] $top
      incr index
      continue
    }
    incr index
    foreach band $across {
      lassign $band band_kind y1 y2
      if {$y2 > $top} {
        continue
      }
      set net [expr {[over_tile $power_x $y1 [expr {$power_x + $strap_width}] $y2] ? "VDD_CMP" : "VDD"}]
      # The east end of spine C lies under the notch and has no site. Over
      # the tile below it, every power strap outside the VDD_CMP pads is a
      # VDD feed from spine A, joined to both spines' pieces.
      if {$net eq "VDD_CMP" && $power_x > $notch_x - $halo && $y2 < $notch_y && $y2 > $notch_y - $tile_height - 12} {
        set pads [lmap bump $bumps {expr {[lindex $bump 0] eq "VDD_CMP" && abs([lindex $bump 1] - $power_x - $strap_width / 2) <= $pad / 2 ? 1 : [continue]}}]
        if {[llength $pads] == 0} {
          strap VDD M9 $power_x [expr {$y1 - $halo}] [expr {$power_x + $strap_width}] [expr {$y2 + $halo}]
          continue
        }
      }
      m9_strap $net $power_x $y1 [expr {$power_x + $strap_width}] $y2
    }
  }
}

# TOP CELL GRID
define_pdn_grid -name top_grid -voltage_domains CORE
add_pdn_stripe -grid top_grid -layer M1 -width 0.018 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top_grid -layer M2 -width 0.018 -followpins -nets {VDD VSS}
# Each M2 to M5 stack on an 18 nm rail has one cut per level, so the M5
# stripes of each net stand 2.7 um apart to share the rail current.
add_pdn_stripe -grid top_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.5 -nets {VDD VSS}
add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M5}
# A full via stack from an M5 strap to an M8 strap is as tall as the M8
# strap and cut every M6 track under it, every 2.7 um along the spines, so
# the stacks keep four cut rows, which block five M6 tracks under each
# strap. With two rows the stacks took 2.2 mV of the worst VDD drop in
# spine A (run r36's placement). pdngen's V6 cuts in these stacks stand
# 34 nm apart, where the rules want 45 (1,899 V6.S.1-2-3 markers in run
# r20), so the cuts keep 80 nm rows and one column.
add_pdn_connect -grid top_grid -layers {M5 M8} -max_rows 4 -cut_pitch {0.34 0.08}

# TILE GRID
# Sparse M6 and M7 straps join the tiles' M5 pins to the mesh, leaving
# about six sevenths of M6 and nine tenths of M7 to the buses that cross
# the tiles. The M6 pitch sets most of the VDD_CMP drop from the mesh to
# the tiles' pins.
# Above and below the tiles the grid keeps out only half a row. pdngen
# drops any M2 to M5 via that reaches into the full halo, and the outer
# VSS rails of both spines lie on its edge.
define_pdn_grid -name tile_grid -macro -cells dcc_tile -voltage_domains CORE -halo [list $halo 0.27]
add_pdn_stripe -grid tile_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7 -nets {VDD_CMP VSS}
add_pdn_stripe -grid tile_grid -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.7 -nets {VDD_CMP VSS}
add_pdn_connect -grid tile_grid -layers {M5 M6}
add_pdn_connect -grid tile_grid -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid tile_grid -layers {M7 M8}

define_pdn_grid -name mesh -existing
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114

# The channels hold no rows, so their M5 stays free for the signals that
# climb between the spines. Obstructions keep the M5 stripes out of them
# while pdngen runs. They reach no further than the tiles in y, since a
# halo there cut the stripes short of the spines' outer rails, whose M2 to
# M5 stacks pdngen then left out: the top rail of the spine C band had
# none for 16 um beside the notch corner, and VSS read 3.25% there (run
# r36).
set channel_blocks {}
foreach zone $up {
  lassign $zone kind x1 x2
  if {$kind ne "top"} {
    continue
  }
  foreach band $across {
    lassign $band band_kind y1 y2
    if {$band_kind eq "tiles"} {
      lappend channel_blocks [odb::dbObstruction_create $block [$tech findLayer M5] \
        [dbu [expr {$x1 - $halo}]] [dbu $y1] [dbu [expr {$x2 + $halo}]] [dbu $y2]]
    }
  }
}
# The notch west edge's input wires all come down the column 1/2 channel
# past the notch corner, and the grid's stripe pair nearest the notch stood
# 0.08 to 0.40 um west of its edge, with M2 to M5 stacks on the band's rails
# and M5 to M8 stacks under the band's top M8 strap: run r40 left 16 shorts
# and spacing violations on M2 to M6 there, between those stacks and in_data
# wires, at x 225.5 to 225.9 um and y 188.7 to 190.0 um, after 40 detailed
# route iterations. That pair is left out of spine C, so the band's rails
# there take their current from the pairs 2.7 um to the west and under the
# notch.
lappend channel_blocks [odb::dbObstruction_create $block [$tech findLayer M5] \
  [dbu [expr {$notch_x - 0.6}]] [dbu [expr {[lindex $rows end-1] + $tile_height}]] [dbu $notch_x] [dbu $notch_y]]
pdngen
foreach obstruction $channel_blocks {
  odb::dbObstruction_destroy $obstruction
}

# Where a pad's M9 piece only grazes an M8 strap of its net, pdngen still
# puts a via array there, one cut row 32 nm tall whose cuts stick out of the
# metal (V8.AUX.1, run r24). Such slivers are removed. The piece keeps the
# full vias on the other straps under the pad.
set slivers 0
foreach net {VDD VDD_CMP VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
        continue
      }
      if {[string match via8_9_* [[$box getBlockVia] getName]] && min([$box getDX], [$box getDY]) < [dbu 0.1]} {
        odb::dbSBox_destroy $box
        incr slivers
      }
    }
  }
}
puts "GRID: $slivers sliver vias between M8 and M9 removed"

# FEED POINTS AND SUPPLY PINS
# Each bump feeds every M9 strap of its net under its pad. Those strap
# pieces become the supply pins. A strap may end under the pad (the short
# VDD straps of the spine C band), so the feed point is the point of the
# strap nearest the bump's centre.
set m9 [$tech findLayer M9]
set sources {VDD {} VDD_CMP {} VSS {}}
set bump_file [open $build_dir/bumps.txt w]
foreach bump $bumps {
  lassign $bump net x y
  puts $bump_file [format "%s %.3f %.3f" $net $x $y]
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create [$block findNet $net] $net]
    $bterm setIoType INOUT
    $bterm setSigType [expr {$net eq "VSS" ? "GROUND" : "POWER"}]
  }
  set points 0
  foreach box [concat {*}[lmap wire [[$block findNet $net] getSWires] {$wire getWires}]] {
    if {[$box isVia] || [$box getTechLayer] ne $m9} {
      continue
    }
    set strap_x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    if {abs($strap_x - $x) > $pad / 2 || [um [$box yMin]] > $y + $pad / 2 || [um [$box yMax]] < $y - $pad / 2} {
      continue
    }
    set feed_y [expr {min(max($y, [um [$box yMin]]), [um [$box yMax]])}]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $m9 [$box xMin] [dbu [expr {max($y - $pad / 2, [um [$box yMin]])}]] \
      [$box xMax] [dbu [expr {min($y + $pad / 2, [um [$box yMax]])}]]
    $pin setPlacementStatus FIRM
    dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x $feed_y]
    incr points
  }
  if {$points == 0} {
    error "bump $net at ($x, $y) has no M9 strap of its net under it"
  }
}
close $bump_file

set toml [open $::env(POWER_TOML) w]
puts $toml "# Generated by flow/pnr/top/pdn.tcl from the floorplan. Do not edit."
puts $toml "\[power\]"
dict for {net points} $sources {
  puts $toml "sources.$net = \[\n  [join $points ",\n  "],\n\]"
  puts [format "BUMPS: %-7s %2d sites, %3d feed points" $net [llength [lsearch -all -exact -index 0 $bumps $net]] [llength $points]]
}
close $toml

write_db $build_dir/pdn.odb
