read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# WIDEST TWIN OF EACH MASTER
# Every master is swapped for the widest one of the same function family and pins, so that the
# cell area of every region grows as an over-eager sizing would grow it.
proc pin_names {master} {
  return [lsort [lmap term [$master getMTerms] {$term getName}]]
}
set widest {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if {![regexp {^([A-Z]+\d*x)[0-9p]+f?(_ASAP7_75t_\w+)$} [$master getName] -> stem flavour]} {
      continue
    }
    set key [list $stem$flavour [pin_names $master]]
    if {![dict exists $widest $key] || [[dict get $widest $key] getWidth] < [$master getWidth]} {
      dict set widest $key $master
    }
  }
}

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^([A-Z]+\d*x)[0-9p]+f?(_ASAP7_75t_\w+)$} [$master getName] -> stem flavour]} {
    continue
  }
  set key [list $stem$flavour [pin_names $master]]
  if {[dict exists $widest $key] && [dict get $widest $key] ne $master} {
    if {[$inst swapMaster [dict get $widest $key]]} {
      incr swapped
    }
  }
}
puts "util_inflate: $swapped cells swapped for their widest twin"
write_db $::env(DAMAGED_DB)
