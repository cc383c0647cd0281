set level $::env(LEVEL)
set margin 5.0
if {![file readable $::env(DB)]} {
  puts "utilization: cannot read $::env(DB)"
  puts "utilization: 0 passed, 1 failed"
  exit 1
}
read_db $::env(DB)
set block [ord::get_db_block]

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# REGIONS
# A region is a set of rows named <region>_<index>. The tile has one set of core rows, the
# top one set for each top-logic region of its floorplan.
switch $level {
  dcc_tile {
    set targets {core 58.0}
  }
  dcc_top {
    set targets {spine_a 56.0 spine_c_band 56.0 control_strip 56.0}
  }
  default {
    puts "utilization: unknown level $level"
    puts "utilization: 0 passed, 1 failed"
    exit 1
  }
}
set rows {}
foreach row [$block getRows] {
  set region [expr {$level eq "dcc_tile" ? "core" : [regsub {_\d+$} [$row getName] {}]}]
  set box [$row getBBox]
  dict lappend rows $region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# CELL AREA PER REGION
# Fillers and decaps only fill what placement left, so they are not counted. Well taps are.
set cell_area {}
set cell_count {}
set outside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set home ""
  dict for {region boxes} $rows {
    foreach row $boxes {
      lassign $row x1 y1 x2 y2
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        set home $region
        break
      }
    }
    if {$home ne ""} {
      break
    }
  }
  if {$home eq ""} {
    incr outside
    continue
  }
  dict incr cell_count $home
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  dict set cell_area $home [expr {([dict exists $cell_area $home] ? [dict get $cell_area $home] : 0.0) + $area}]
}

# VERDICT
# A region fails when it is more than 5 points above its target.
set passed 0
set failed 0
puts [format "utilization: %s, %s" $::env(DB) [$block getName]]
dict for {region target} $targets {
  if {![dict exists $rows $region]} {
    puts [format "%-14s no rows: FAIL" $region]
    incr failed
    continue
  }
  set row_area 0.0
  foreach row [dict get $rows $region] {
    lassign $row x1 y1 x2 y2
    set row_area [expr {$row_area + [um [expr {$x2 - $x1}]] * [um [expr {$y2 - $y1}]]}]
  }
  set area [expr {[dict exists $cell_area $region] ? [dict get $cell_area $region] : 0.0}]
  set count [expr {[dict exists $cell_count $region] ? [dict get $cell_count $region] : 0}]
  set percent [expr {100.0 * $area / $row_area}]
  set good [expr {$count > 0 && $percent <= $target + $margin}]
  puts [format "%-14s %6d cells %9.1f um2 of %9.1f um2 = %5.1f%%, target %.0f%%, limit %.0f%%: %s" \
    $region $count $area $row_area $percent $target [expr {$target + $margin}] [expr {$good ? "PASS" : "FAIL"}]]
  if {$good} {
    incr passed
  } else {
    incr failed
  }
}
if {$outside} {
  puts "note: $outside cells lie outside every row"
}
puts "utilization: $passed passed, $failed failed"
exit [expr {$failed > 0}]
