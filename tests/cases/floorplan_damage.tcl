read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

# TILE 4 TURNED TO R0
set tile [$block findInst u_tile_4]
$tile setPlacementStatus PLACED
$tile setOrient R0
$tile setPlacementStatus FIRM

# OUTPUT PIN ON THE NORTH EDGE
set bterm [$block findBTerm {out_data[0]}]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [$box xMin]
set width [$box getDX]
set height [$box getDY]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
$pin setPlacementStatus PLACED

# CELL IN THE NOTCH
set notch_box [[lindex [$block getBlockages] 0] getBBox]
foreach inst [$block getInsts] {
  if {[string match INVx* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$notch_box xMin] + 2160}] [expr {[$notch_box yMin] + 2700}]
    break
  }
}

write_db $::env(DAMAGED_DB)
