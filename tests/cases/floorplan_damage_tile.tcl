read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# INPUT PIN ON THE SOUTH EDGE
set bterm [$block findBTerm {blk_data[0]}]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [$box xMin]
set width [$box getDX]
set height [$box getDY]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer $x 0 [expr {$x + $width}] $height
$pin setPlacementStatus PLACED

write_db $::env(DAMAGED_DB)
