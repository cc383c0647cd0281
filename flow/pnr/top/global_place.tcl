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

# GLOBAL PLACEMENT
# With the spine C band and the control strip as fences the placer diverged
# (GPL-0304), so it runs without their groups. Wirelength alone puts those
# cells in their regions, and the groups return for legalization.
set fences {}
foreach group [$block getGroups] {
  dict set fences [$group getName] [$group getInsts]
  odb::dbGroup_destroy $group
}
global_placement -density 0.70 -timing_driven
dict for {name insts} $fences {
  set group [odb::dbGroup_create [$block findRegion $name] $name]
  foreach inst $insts {
    $group addInst $inst
  }
}
global_connect

# CLAMPS AT THE TILE PINS
# Each clamp moves to the x of its tile pin, in the first row of the spine
# that the pin edge faces (north in R0, south in MX). The placer spreads
# them along the whole spine, which lengthens the unbuffered tile nets, and
# legalization keeps them within a few rows of their pins.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [ord::microns_to_dbu 0.54]
set clamp_count 0
foreach tile $tiles {
  set tile_box [$tile getBBox]
  if {[$tile getOrient] eq "R0"} {
    set clamp_y [expr {[$tile_box yMax] + $halo}]
  } else {
    set clamp_y [expr {[$tile_box yMin] - $halo - $row_height}]
  }
  foreach iterm [$tile getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    foreach sink [[$iterm getNet] getITerms] {
      set clamp [$sink getInst]
      if {$clamp eq $tile || ![$sink isInputSignal]} {
        continue
      }
      $clamp setLocation [expr {$pin_x - [[$clamp getMaster] getWidth] / 2}] $clamp_y
      $clamp setPlacementStatus PLACED
      incr clamp_count
    }
  }
}
puts "CLAMPS: $clamp_count clamps placed at their tile pins"

# PAIR ORS
# Each OR of a tile pair (u_pair_*) goes midway between its two clamps,
# so that one wire per bit, not two, leaves the pair.
set pair_count 0
foreach inst [$block getInsts] {
  if {![string match u_pair_*/* [$inst getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getFirstOutput] eq "NULL"} {
      continue
    }
    lassign [[[[$iterm getNet] getFirstOutput] getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} {
    continue
  }
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $inst setPlacementStatus PLACED
  incr pair_count
}
puts "PAIRS: $pair_count pair ORs placed between their clamps"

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
