source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/../checks.tcl

read_db $build_dir/route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# EXTRACTED PARASITICS
# Each corner reads the extracted file itself, as in the final stage.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
read_spef -corner slow $build_dir/eco.spef
read_spef -corner fast $build_dir/eco.spef
report_corners

# SLEW REPAIR BY THRESHOLD VOLTAGE
# Extraction sees more wire capacitance than the estimate that repair used, which leaves a few dozen
# pins past the library's 320 ps slew limit. Each such net's driver moves to the next faster
# threshold voltage. The flavours share their layout, so no wire moves and the route stays clean.
# Extraction also drops the router's patches from this session's database, so the swaps are written
# out and applied to the routed database in a session of their own (eco_apply.tcl).
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc faster_master {name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $name]} {
      return [string range $name 0 end-[string length $from]]$to
    }
  }
  return ""
}

set swapped 0
set swaps {}
for {set round 1} {$round <= 2} {incr round} {
  set violators [slew_violators]
  puts "ECO: round $round, [llength $violators] pins over the slew limit"
  if {![llength $violators]} {
    break
  }
  set drivers [dict create]
  foreach name $violators {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "ECO: cannot find pin $name"
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set cell [get_cells -of_objects $driver]
      dict set drivers [get_full_name $cell] $cell
    }
  }
  dict for {name cell} $drivers {
    set master [get_property $cell ref_name]
    set faster [faster_master $master]
    if {$faster eq ""} {
      puts "ECO: $name ($master) has no faster flavour"
      continue
    }
    replace_cell $cell $faster
    lappend swaps [list [[sta::sta_to_db_inst $cell] getName] $faster]
    incr swapped
  }
}
set left [llength [slew_violators]]
puts "ECO: $swapped drivers swapped, $left pins still over the slew limit"

report_corners
report_check_types -max_slew -max_capacitance -violators

set out [open $build_dir/eco_swaps.txt w]
foreach swap $swaps {
  puts $out $swap
}
close $out
