# THRESHOLD VOLTAGE SWAPS ON A ROUTED DATABASE
# The flavours of a cell share their layout, so a swap moves no wire and the route stays clean.
# Extraction drops the router's patches from the session's database, so a stage computes its swaps in
# one session, writes them out, and eco_apply.tcl applies them to the routed database in another.

# Pins over the library's slew limit, from the current parasitics.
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

# Each round moves the driver of every pin over the slew limit to the next faster flavour. Returns
# the swaps as {instance master} pairs.
proc swap_slew_drivers {rounds} {
  set swapped 0
  set swaps {}
  for {set round 1} {$round <= $rounds} {incr round} {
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
  return $swaps
}

proc write_swaps {swaps file} {
  set out [open $file w]
  foreach swap $swaps {
    puts $out $swap
  }
  close $out
}
