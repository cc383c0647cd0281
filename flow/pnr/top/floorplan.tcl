source [file dirname [info script]]/../platform.tcl

read_platform_lefs
read_lef $::env(TILE_LEF)
read_verilog $build_dir/synth.v
link_design dcc_top
source [file dirname [info script]]/../../scan/swap_flops.tcl
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
proc um {value} {
  return [ord::dbu_to_microns $value]
}
proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

# TILE FOOTPRINT
set tile_master [[ord::get_db] findMaster dcc_tile]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set tiles [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[$inst getMaster] eq $tile_master ? [$inst getName] : [continue]}
}]]
if {[llength $tiles] != 8} {
  error "expected 8 dcc_tile instances, found [llength $tiles]"
}

# CELL GROUPS
# The clamps of tiles 5 and 7 and the OR that joins them go to the band in
# spine C, the ring node to the control strip, and the rest to spine A.
proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}
proc sinks_of {inst} {
  set sinks {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
        lappend sinks [$sink getInst]
      }
    }
  }
  return [lsort -unique $sinks]
}

# The pair OR is a module of its own (u_pair_odd), so that only its result
# crosses to spine A.
set band_cells {}
foreach name {u_tile_5 u_tile_7} {
  lappend band_cells {*}[sinks_of [$block findInst $name]]
}
foreach inst [$block getInsts] {
  if {[string match u_pair_odd/* [$inst getName]]} {
    lappend band_cells $inst
  }
}
set band_cells [lsort -unique $band_cells]
if {[llength $band_cells] != 2 * 518 + 516} {
  error "expected 1,036 clamps and 516 ORs in the spine C band, found [llength $band_cells] cells"
}

set control_cells [lmap cell [all_registers -clock ring_clk -cells] {
  sta::sta_to_db_inst $cell
}]

set spine_cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [lsearch -exact $band_cells $inst] < 0 && [lsearch -exact $control_cells $inst] < 0} {
    lappend spine_cells $inst
  }
}
set band_area [cell_area $band_cells]

# The odd group bus climbs to spine C above column 2 and runs west along it
# to tiles 5 and 7 and then down to column 0, by a repeater per bit in each
# column that the placement stage adds to the band. The band therefore spans
# all three columns.
set band_repeater [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set band_area [expr {$band_area + 3 * 512 * [um [$band_repeater getWidth]] * [um [$band_repeater getHeight]]}]
set control_area [cell_area $control_cells]
# Placement adds cells to both fenced regions as well: the block input repeaters, the north edge
# ports' buffers and the odd pair's ORs at drive 6 to the band, the repair buffers of the north edge
# ports to the control strip. Sized from the synthesized cells alone, with the band's rows rounded
# down, the placed band held 64.4% and the strip 80.9% of their rows (run r34), and 70.3% and 81.6%
# (run r37), where placement had added 20% to the band's estimate of 359.7 um2 and 60% to the strip's
# 9.5 um2. Both are sized with those shares.
set band_allowance 0.20
set control_allowance 0.60
set band_area [expr {$band_area * (1 + $band_allowance)}]
set control_area [expr {$control_area * (1 + $control_allowance)}]
set spine_area [cell_area $spine_cells]

# Every signal port gets a buffer at placement, and those land in spine A.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set port_count [llength [$block getBTerms]]
set port_buffer_area [expr {$port_count * [um [$port_buffer getWidth]] * [um [$port_buffer getHeight]]}]

# Repeaters are not in the synthesized netlist either. Placement added 41%
# to the cell area of spine A when it was 13.5 um tall and 24% at 18.9 um
# (buffers of timing-driven placement and wire repeaters on the buses, the
# clamp enables and scan_en), so spine A is sized with 30% for them.
set repeater_allowance 0.30
set spine_area [expr {($spine_area + $port_buffer_area) * (1 + $repeater_allowance)}]

# SIZES
# Every x below is a multiple of 0.432 um (site, M3 and M5 pitches) and
# every y a multiple of 0.54 um (two rows), so the tiles sit on track.
set utilization 0.56
set channel 11.664           ;# widest plain channel within 12 um
set spine_c 11.88            ;# 12 um channel on the row grid
set halo 0.54
set margin_x 1.296
set margin_y 1.08
set pin_band 1.08
set row 0.27

set die_width [expr {2 * $margin_x + 3 * $tile_width + 2 * $channel}]
set spine_a_rows_width [expr {$die_width - 2 * $margin_x}]
set spine_a_rows [expr {int(ceil($spine_area / $utilization / $spine_a_rows_width / (2 * $row))) * 2 * $row}]
set spine_a [expr {$spine_a_rows + 2 * $halo}]

set band_width [expr {3 * $tile_width + 2 * $channel}]
set band_rows [expr {int(ceil($band_area / $utilization / $band_width / $row)) * $row}]
if {$band_rows + 2 * $halo > $spine_c} {
  error "spine C band needs $band_rows um, more than the channel holds"
}

set control_rows [expr {16 * $row}]   ;# room for one pair of M8 straps
set control_width [expr {ceil($control_area / $utilization / $control_rows / 0.432) * 0.432}]
if {$control_width > $tile_width} {
  set control_width $tile_width
  set control_rows [expr {ceil($control_area / $utilization / $control_width / $row) * $row}]
}

proc column_x {column} {
  return [expr {$::margin_x + $column * ($::tile_width + $::channel)}]
}
set row_y(0) $margin_y
set spine_a_y [expr {$row_y(0) + $tile_height}]
set row_y(1) [expr {$spine_a_y + $spine_a}]
set spine_c_y [expr {$row_y(1) + $tile_height}]
set row_y(2) [expr {$spine_c_y + $spine_c}]
set control_y [expr {$row_y(2) + $tile_height + $halo}]
set die_height [expr {$control_y + $control_rows + $pin_band}]
set notch_x [column_x 2]
set notch_y $row_y(2)
set die_area [expr {$die_width * $die_height}]
set notch_area [expr {($die_width - $notch_x) * ($die_height - $notch_y)}]

puts [format "TOP CELLS: spine A %d cells, %d port buffers and %.0f%% for repeaters %.1f um2, spine C band %d cells and %.0f%% for placement %.1f um2, control strip %d cells and %.0f%% for placement %.1f um2" \
  [llength $spine_cells] $port_count [expr {100 * $repeater_allowance}] $spine_area [llength $band_cells] \
  [expr {100 * $band_allowance}] $band_area [llength $control_cells] [expr {100 * $control_allowance}] $control_area]
puts [format "TOP SIZE: tile site %.3f x %.3f um, channels %.3f um, spine C %.3f um, halo %.2f um" \
  $tile_width $tile_height $channel $spine_c $halo]
puts [format "TOP SIZE: spine A %.3f um = rows %.3f x %.3f um (%.1f um2 at %.0f%% needs %.1f um2) + 2 x halo" \
  $spine_a $spine_a_rows_width $spine_a_rows [expr {$spine_a_rows_width * $spine_a_rows}] \
  [expr {100 * $utilization}] [expr {$spine_area / $utilization}]]
puts [format "TOP SIZE: spine C band %.3f x %.3f um (%.1f um2 for %.1f um2), control strip %.3f x %.3f um (%.1f um2 for %.1f um2)" \
  $band_width $band_rows [expr {$band_width * $band_rows}] [expr {$band_area / $utilization}] \
  $control_width $control_rows [expr {$control_width * $control_rows}] [expr {$control_area / $utilization}]]
puts [format "TOP SIZE: bounding box %.3f x %.3f um, notch %.3f x %.3f um from (%.3f, %.3f), L area %.1f um2" \
  $die_width $die_height [expr {$die_width - $notch_x}] [expr {$die_height - $notch_y}] $notch_x $notch_y \
  [expr {$die_area - $notch_area}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl

# TILES
# MX tiles face south, so tiles 3 to 7 turn their pin edge to a spine.
foreach {name column row_index orientation} {
  u_tile_0 1 0 R0
  u_tile_1 0 0 R0
  u_tile_2 2 0 R0
  u_tile_3 0 1 MX
  u_tile_4 1 1 MX
  u_tile_5 0 2 MX
  u_tile_6 2 1 MX
  u_tile_7 1 2 MX
} {
  place_macro -macro_name $name -location [list [column_x $column] $row_y($row_index)] -orientation $orientation -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [dbu $halo] [dbu $halo] [dbu $halo] [dbu $halo]
}

# ROWS
# Rows exist only in the top-logic regions, so the channels stay plain.
set orient_at {}
foreach old_row [$block getRows] {
  dict set orient_at [lindex [$old_row getOrigin] 1] [$old_row getOrient]
  set site [$old_row getSite]
  odb::dbRow_destroy $old_row
}
proc add_rows {name x1 y1 x2 y2} {
  set site_width [$::site getWidth]
  set count [expr {([dbu $x2] - [dbu $x1]) / $site_width}]
  set index 0
  for {set y [dbu $y1]} {$y + [$::site getHeight] <= [dbu $y2]} {incr y [$::site getHeight]} {
    odb::dbRow_create $::block ${name}_$index $::site [dbu $x1] $y [dict get $::orient_at $y] HORIZONTAL $count $site_width
    incr index
  }
}
set spine_a_box [list $margin_x [expr {$spine_a_y + $halo}] [expr {$die_width - $margin_x}] [expr {$row_y(1) - $halo}]]
set band_box [list [column_x 0] [expr {$row_y(2) - $halo - $band_rows}] [expr {[column_x 2] + $tile_width}] [expr {$row_y(2) - $halo}]]
set control_box [list $margin_x $control_y [expr {$margin_x + $control_width}] [expr {$control_y + $control_rows}]]
add_rows spine_a {*}$spine_a_box
add_rows spine_c_band {*}$band_box
add_rows control_strip {*}$control_box

# FENCES
foreach {name box cells} [list spine_c_band $band_box $band_cells control_strip $control_box $control_cells] {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
}

# NOTCH KEEP-OUT
set notch_box [lmap value [list $notch_x $notch_y $die_width $die_height] {dbu $value}]
odb::dbBlockage_create $block {*}$notch_box
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$notch_box
}
# The block input pins on the notch's west edge lie on M4 and M6, and the detailed router put via
# enclosures on M2 within 13 nm of the obstruction at their ends, which it then could not mend: one
# such spacing violation was left in each of runs r31 (in_data[235]) and r33 (in_data[263]). A strip
# 0.1 um wide along that edge keeps M2, M3 and M5 out, so that the pins are reached on their own
# layers there.
set strip [dbu 0.1]
foreach layer {M2 M3 M5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [expr {[lindex $notch_box 0] - $strip}] \
    [lindex $notch_box 1] [lindex $notch_box 0] [lindex $notch_box 3]
}

# TILE SIDE MARGINS
# The tile's abstract leaves a margin of 0.432 um inside its outline free on M2 and M3 at both side
# edges, and the detailed router ran M3 wires along it. A via from such a wire to M2 ends the M2 line
# half the via's M2 width beyond the M3 track, and on the track nearest the west obstruction that end
# lies 13 nm from it, under the 18 nm spacing, which the router then could not mend: 4 such
# violations at tile 4's west edge after 40 iterations in run r45, 2 in r42, and 1 at tile 6's in r43
# and r44. A strip over the 5 nm from that line end to the obstruction did not keep it out: run r46
# left the same line ends at tiles 2 and 6, each now a short with the strip as well. The margins are
# therefore closed on M2 and M3. Where a via on the M3 track just outside a margin would end its M2
# line within the line-end spacing of the margin's outer edge, that edge moves out to 5 nm inside the
# line end, so that such a via would overlap it and the next track's line end keeps the full spacing.
set m2 [[ord::get_db_tech] findLayer M2]
set m3 [[ord::get_db_tech] findLayer M3]
set m3_tracks [[$block findTrackGrid $m3] getGridX]
set via23 [[ord::get_db_tech] findVia VIA23]
set via_m2_half {}
foreach box [$via23 getBoxes] {
  if {[$box getTechLayer] eq $m2} {
    set via_m2_half [$box xMax]
  }
}
if {$via_m2_half eq "" || $via_m2_half <= 0} {
  error "floorplan: no M2 shape in VIA23"
}
set line_end_spacing [dbu 0.031]
set strips 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  if {[$inst getOrient] ni {R0 MX}} {
    error "floorplan: [$inst getName] is [$inst getOrient], and the side margins assume R0 or MX"
  }
  set box [$inst getBBox]
  set west [$box xMin]
  set east [$box xMax]
  foreach track $m3_tracks {
    set end [expr {$track + $via_m2_half}]
    if {$end > [$box xMin] - $line_end_spacing && $end <= [$box xMin]} {
      set west [expr {min($west, $end - [dbu 0.005])}]
    }
    set end [expr {$track - $via_m2_half}]
    if {$end >= [$box xMax] && $end < [$box xMax] + $line_end_spacing} {
      set east [expr {max($east, $end + [dbu 0.005])}]
    }
  }
  foreach layer [list $m2 $m3] {
    set inner_west {}
    set inner_east {}
    foreach obstruction [[$inst getMaster] getObstructions] {
      if {[$obstruction getTechLayer] eq $layer} {
        lappend inner_west [expr {[$box xMin] + [$obstruction xMin]}]
        lappend inner_east [expr {[$box xMin] + [$obstruction xMax]}]
      }
    }
    if {![llength $inner_west]} {
      error "floorplan: [$inst getName] has no [$layer getName] obstruction"
    }
    odb::dbObstruction_create $block $layer $west [$box yMin] [tcl::mathfunc::min {*}$inner_west] [$box yMax]
    odb::dbObstruction_create $block $layer [tcl::mathfunc::max {*}$inner_east] [$box yMin] $east [$box yMax]
    incr strips 2
  }
  puts [format "FLOORPLAN: %s side margins closed on M2 and M3 from %.3f and to %.3f um" [$inst getName] \
    [ord::dbu_to_microns $west] [ord::dbu_to_microns $east]]
}
puts "FLOORPLAN: $strips margin strips at the tiles' side edges"

# WELL TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo \
  -halo_width_y $halo

write_db $build_dir/floorplan.odb
