read_db $::env(SLVT_ODB)
set block [ord::get_db_block]
puts "BLOCK [$block getName]"

set counts [dict create]
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
}
dict for {master count} $counts {
  puts "MASTER $master $count"
}
