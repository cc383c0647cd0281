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
      # A violator is a cell pin or a port, whose net has the port's name. An input port's net has no
      # driver cell to swap.
      set pin [get_pins -quiet $name]
      if {$pin ne ""} {
        set net [get_nets -of_objects $pin]
      } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
      } else {
        set net ""
      }
      if {$net eq ""} {
        error "ECO: cannot find the net of $name"
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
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

# The names of the pins on the data paths of some path ends, each once. Names are taken first, since
# a timing query while the path ends are held makes them stale (a crash in the trial). A data path
# ends at the launching register's or tile's clock pin.
proc data_path_pins {path_ends} {
  set names {}
  foreach path_end $path_ends {
    foreach pin [[$path_end path] pins] {
      set name [get_full_name $pin]
      if {[string match -nocase */clk $name]} {
        break
      }
      lappend names $name
    }
  }
  return [lsort -unique $names]
}

# Each round moves every cell on the data paths of the worst failing setup endpoints to the next faster
# flavour, then times again. Registers, clock gates and the tiles keep their cells, and so does a cell
# whose output has less than hold_guard ps of hold slack, since a faster cell shortens the hold paths
# through it too: without the guard, a trial on the repaired top's estimate took setup from -63.3 to
# +3.4 ps and hold from +0.4 to -16.6 ps. Returns the swaps.
proc swap_setup_paths {rounds endpoints hold_guard} {
  set swaps {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count $endpoints -endpoint_path_count 1 -slack_max 0]
    puts "ECO: setup round $round, [llength $ends] failing endpoints examined"
    if {![llength $ends]} {
      break
    }
    set cells [dict create]
    foreach name [data_path_pins $ends] {
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1 || [get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell] != 1 || [sta::sta_to_db_inst $cell] eq "NULL"} {
        continue
      }
      if {[regexp {^(SDF|DFF|ICG|dcc_tile)} [get_property $cell ref_name]]} {
        continue
      }
      if {[get_property $pin slack_min] < $hold_guard} {
        continue
      }
      dict set cells [get_full_name $cell] $cell
    }
    set swapped 0
    dict for {name cell} $cells {
      set master [get_property $cell ref_name]
      set faster [faster_master $master]
      if {$faster eq ""} {
        continue
      }
      if {![dict exists $::vt_swap_original $name]} {
        dict set ::vt_swap_original $name $master
      }
      replace_cell $cell $faster
      lappend swaps [list [[sta::sta_to_db_inst $cell] getName] $faster]
      incr swapped
    }
    puts "ECO: setup round $round, $swapped cells swapped"
    if {!$swapped} {
      break
    }
  }
  return $swaps
}

# Cells that swap_setup_paths moved, with their masters before the first move.
set ::vt_swap_original [dict create]

# Cells that swap_setup_paths moved and that lie on a failing hold path go back to their first master.
# Returns the reverting swaps.
proc revert_hold_paths {endpoints} {
  set swaps {}
  set ends [find_timing_paths -path_delay min -group_path_count $endpoints -endpoint_path_count 1 -slack_max 0]
  foreach name [data_path_pins $ends] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      continue
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] != 1} {
      continue
    }
    set cell_name [get_full_name $cell]
    if {![dict exists $::vt_swap_original $cell_name]} {
      continue
    }
    set master [dict get $::vt_swap_original $cell_name]
    replace_cell $cell $master
    lappend swaps [list [[sta::sta_to_db_inst $cell] getName] $master]
    dict unset ::vt_swap_original $cell_name
  }
  puts "ECO: [llength $ends] failing hold endpoints, [llength $swaps] cells on them back to their first master"
  return $swaps
}
