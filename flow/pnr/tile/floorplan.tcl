source [file dirname [info script]]/../platform.tcl

read_platform_lefs
read_verilog $build_dir/synth.v
link_design dcc_tile
source [file dirname [info script]]/../../scan/swap_flops.tcl
read_sdc $::env(SDC_FILE)

# CORE SIZE
# The core is sized from the synthesized cell area, scan flops included,
# at 58% and keeps the
# plan's 95:74 aspect, which gives the north edge room for every data pin.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization 0.58
set aspect [expr {95.0 / 74.0}]
set core_area [expr {$cell_area / $utilization}]
set x_grid 0.432   ;# common multiple of the site, M3 and M5 pitches
set y_grid 0.54    ;# two rows
set core_width [expr {ceil(sqrt($core_area * $aspect) / $x_grid) * $x_grid}]
set core_height [expr {ceil($core_area / $core_width / $y_grid) * $y_grid}]
set margin_x 0.432
set margin_y 0.54
set pin_band 1.08
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + $margin_y + $pin_band}]
puts [format "TILE SIZE: cells %d, cell area %.1f um2, / %.2f = %.1f um2, aspect %.3f" \
  [llength [$block getInsts]] $cell_area $utilization $core_area $aspect]
puts [format "TILE SIZE: core %.3f x %.3f um (%.1f um2), margins %.3f and %.3f um, pin band %.2f um, die %.3f x %.3f um" \
  $core_width $core_height [expr {$core_width * $core_height}] $margin_x $margin_y $pin_band $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# WELL TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R

write_db $build_dir/floorplan.odb
