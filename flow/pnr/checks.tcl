proc check_supplies {with_grid} {
  set block [ord::get_db_block]
  set faults 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "SUPPLY: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        incr faults
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    if {[llength [$net getSWires]] == 0} {
      puts "SUPPLY: [$net getName] has no grid"
      incr faults
      continue
    }
    if {$with_grid && [catch {check_power_grid -net [$net getName]} message]} {
      puts "SUPPLY: [$net getName] $message"
      incr faults
    }
  }
  if {$faults} {
    error "$faults unconnected supply pins or nets"
  }
  puts "SUPPLY: every supply pin is on its net and every grid is connected"
}

proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set site [lindex [[lindex [$block getRows] 0] getSite] 0]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {![$inst isPlaced]} {
      puts "MACRO: $name is not placed"
      incr faults
      continue
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      puts "MACRO: $name lies outside the die"
      incr faults
    }
    if {$x % $grid || $y % $grid || ($x - [$core xMin]) % $site_width || ($y - [$core yMin]) % $row_height} {
      puts "MACRO: $name at ($x, $y) is off the placement grid"
      incr faults
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "MACRO: $name overlaps [$other getName]"
        incr faults
      }
    }
  }
  if {$faults} {
    error "$faults macro placement faults"
  }
  puts "MACROS: [llength $macros] placed legally"
}

# PARASITIC ANNOTATION OF A VIEW
# A timing view is written from extracted wires. Every driver whose net has a
# load must carry parasitics; drivers without a load (unused outputs) need none.
# A line of the report that names no pin or port fails the check.
proc check_view_annotation {} {
  tee -variable report {report_parasitic_annotation -report_unannotated}
  set lines [split $report \n]
  if {[lsearch -regexp $lines {^Found \d+ unannotated drivers}] < 0} {
    error "no parasitic annotation report"
  }
  set loaded {}
  set unloaded 0
  foreach line $lines {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Found \d+ (partially )?unannotated drivers} $name]} {
      continue
    }
    # A port's net carries the port's name.
    set object [get_pins -quiet $name]
    if {$object ne ""} {
      set net [get_nets -quiet -of_objects $object]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      error "parasitic annotation report: '$name' is neither a pin nor a port"
    }
    set loads 0
    if {$net ne "" && $net ne "NULL"} {
      incr loads [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]
    }
    if {$loads} {
      lappend loaded $name
    } else {
      incr unloaded
    }
  }
  puts "VIEW ANNOTATION: [llength $loaded] loaded drivers without parasitics, $unloaded unloaded"
  if {[llength $loaded]} {
    error "[llength $loaded] loaded drivers have no parasitics, for example [join [lrange $loaded 0 4] {, }]"
  }
}
