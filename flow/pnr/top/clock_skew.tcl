namespace eval clock_skew {}

# TILE CLOCK SKEW BY THRESHOLD VOLTAGE ON THE ROUTED TOP
# The tiles' clock branch (tile_clock.tcl) is balanced on the tree stage's estimate, and the routed
# branch departs from it: the global route read the groups 37 to 57 ps apart (a trial on r33's
# placement, and r33), and r31's extracted groups lay 42 ps apart. On the extracted top, each group's
# buffers (its delay buffers, trunk, middle buffer and pin drivers) therefore move to a slower or a
# faster threshold voltage, one at a time from the root on, which shifts the group's clock without
# moving a wire, while that raises the worse of the group's setup slacks into its tiles (every input
# but the clock) and out of them (every output, the scan outputs among them, which the constraints
# time in every mode). A move that leaves less than HOLD_GUARD ps of hold slack into or out of the
# group's tiles at the fast corner is taken back, and the search stops there. On r31's routed top,
# which had taken its threshold voltage ECO already, this took setup into tiles 1 and 3 from -57.4 to
# -7.8 ps in 42 s. Counted on the block inputs and result outputs alone, the moves took r33's routed
# top from -29.8 to -60.9 ps, since tiles 1 and 3 then launched their scan outputs later.
# Returns the swaps.
proc clock_skew::group_cells {index} {
  set block [ord::get_db_block]
  set trunk [$block findInst tile_clock_trunk_$index]
  set middle [$block findInst tile_clock_middle_$index]
  if {$trunk eq "NULL" || $middle eq "NULL"} {
    error "clock skew: group $index has no trunk or middle buffer"
  }
  set delays {}
  set driver [[[$trunk findITerm A] getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match tile_clock_delay_* [[$driver getInst] getName]]} {
    set delays [linsert $delays 0 [$driver getInst]]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  set drivers {}
  set tiles {}
  foreach iterm [[[$middle findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name [[$iterm getInst] getName]
    if {![regexp {^tile_clock_(u_tile_\d+)$} $name -> tile]} {
      error "clock skew: the middle buffer of group $index drives $name"
    }
    lappend drivers [$iterm getInst]
    lappend tiles $tile
  }
  return [list [concat $delays [list $trunk $middle] $drivers] $tiles]
}

# The worst setup slacks at SS into a group's tiles and out of them, and the worst hold slack at FF
# into and out of them, in ps.
proc clock_skew::boundary_slacks {tiles} {
  set into {}
  set out {}
  set hold {}
  foreach tile $tiles {
    set inputs [lmap pin [get_pins -of_objects [get_cells $tile] -filter "direction==input"] {
      expr {[get_name $pin] eq "clk" ? [continue] : $pin}
    }]
    set outputs [get_pins -of_objects [get_cells $tile] -filter "direction==output"]
    foreach {side delay scene option pins} [list into max slow -to $inputs out max slow -through $outputs \
      hold min fast -to $inputs hold min fast -through $outputs] {
      set ends [find_timing_paths -path_delay $delay -scenes $scene $option $pins -group_path_count 1 -endpoint_path_count 1]
      foreach path_end $ends {
        lappend $side [sta::time_sta_ui [$path_end slack]]
      }
    }
  }
  if {![llength $into] || ![llength $out] || ![llength $hold]} {
    error "clock skew: no timed path into or out of [join $tiles {, }]"
  }
  return [list [tcl::mathfunc::min {*}$into] [tcl::mathfunc::min {*}$out] [tcl::mathfunc::min {*}$hold]]
}

proc clock_skew::flavour {master flavour} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem]} {
    error "clock skew: $master has no threshold voltage flavour"
  }
  return $stem$flavour
}

proc clock_skew::skew_by_vt {hold_guard} {
  set swaps {}
  for {set index 0} {[[ord::get_db_block] findInst tile_clock_trunk_$index] ne "NULL"} {incr index} {
    lassign [group_cells $index] insts tiles
    lassign [boundary_slacks $tiles] into out hold
    puts [format "TILE CLOCK SKEW: group %d (%s), into %.1f ps, out %.1f ps, hold %.1f ps" $index \
      [join $tiles {, }] $into $out $hold]
    if {abs($into - $out) < 4.0} {
      continue
    }
    # A later clock at the tiles gives the paths into them more time and those out of them less.
    set flavour [expr {$into < $out ? "R" : "SL"}]
    set best [expr {min($into, $out)}]
    set moved {}
    set kept 0
    foreach inst $insts {
      set cell [get_cells [$inst getName]]
      set master [get_property $cell ref_name]
      set target [flavour $master $flavour]
      if {$target eq $master} {
        continue
      }
      replace_cell $cell $target
      lappend moved [list $inst $master $target]
      lassign [boundary_slacks $tiles] new_into new_out new_hold
      puts [format "TILE CLOCK SKEW: group %d, %s to %s, into %.1f ps, out %.1f ps, hold %.1f ps" $index \
        [$inst getName] $target $new_into $new_out $new_hold]
      if {$new_hold < $hold_guard && $new_hold < $hold} {
        break
      }
      if {min($new_into, $new_out) > $best} {
        set best [expr {min($new_into, $new_out)}]
        set kept [llength $moved]
      }
      if {($flavour eq "R" && $new_into >= $new_out) || ($flavour eq "SL" && $new_out >= $new_into)} {
        break
      }
    }
    # Moves after the best setting go back.
    foreach move [lreverse [lrange $moved $kept end]] {
      lassign $move inst master target
      replace_cell [get_cells [$inst getName]] $master
    }
    foreach move [lrange $moved 0 [expr {$kept - 1}]] {
      lassign $move inst master target
      lappend swaps [list [$inst getName] $target]
    }
    lassign [boundary_slacks $tiles] into out hold
    puts [format "TILE CLOCK SKEW: group %d keeps %d moves to %s, into %.1f ps, out %.1f ps, hold %.1f ps" $index \
      $kept [expr {$flavour eq "R" ? "RVT" : "SLVT"}] $into $out $hold]
  }
  return $swaps
}

# SELECT REGISTERS' PORT SKEW ON THE ROUTED TOP
# The input stage's select registers are clocked one tree level early, each by a buffer of its own
# (cts.tcl), and they are port registers too, which may lie no more than a share of the clock's period
# from the mean clock arrival at every corner. On r34's routed top one of them lay 50.9 ps before the
# mean at SS against 47.2 ps, where r33's had passed: the mean moves with the register tree from one
# run to the next. A select register that lies within GUARD ps of the limit has its buffer moved to the
# next slower threshold voltage, as often as that flavour exists, and the moves are timed on the
# extracted top at both corners. Returns the swaps.
proc clock_skew::select_offset {register} {
  set worst {}
  foreach scene {slow fast} {
    set mean [mean_clock_arrival clk $scene]
    set arrival [::clock_arrival::at_vertex [lindex [[get_pins $register/CLK] vertices] 0] rise]
    set early [expr {$mean - [sta::time_sta_ui [dict get $arrival clk $scene]]}]
    if {$worst eq {} || $early > $worst} {
      set worst $early
    }
  }
  return $worst
}

proc clock_skew::select_port_skew {share guard} {
  set limit [expr {$share * [get_property [get_clocks clk] period]}]
  set swaps {}
  set buffers [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match clk_select_* [$inst getName]] ? $inst : [continue]}
  }]
  if {![llength $buffers]} {
    error "select port skew: no select register buffer (clk_select_*) in the design"
  }
  foreach buffer $buffers {
    set registers [lmap iterm [[[$buffer findITerm Y] getNet] getITerms] {
      expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]}
    }]
    if {[llength $registers] != 1} {
      error "select port skew: [$buffer getName] clocks [llength $registers] registers, one expected"
    }
    set register [lindex $registers 0]
    set early [select_offset $register]
    set name [$buffer getName]
    while {$early > $limit - $guard} {
      set master [get_property [get_cells $name] ref_name]
      set target [string map {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} $master]
      if {$target eq $master} {
        puts [format "SELECT PORT SKEW: %s lies %.1f ps before the mean, against %.1f ps, and %s has no slower flavour" \
          $register $early $limit $name]
        break
      }
      replace_cell [get_cells $name] $target
      set early [select_offset $register]
      lappend swaps [list $name $target]
      puts [format "SELECT PORT SKEW: %s to %s, %s now %.1f ps before the mean against %.1f ps" $name $target $register $early $limit]
    }
  }
  return $swaps
}

# READY REGISTER'S PORT SKEW ON THE ROUTED TOP
# The ready register's leaf buffer is fed one tree level early (cts.tcl), from a buffer in spine A
# about 150 um away, and that feed's route varies from run to run: 155 um, mostly M5 in the column
# 1/2 channel, in run r41, and 256 um with 196 um of M7 in run r43, where the register lay 58.8 ps
# after the mean at SS against the 47.2 ps that port registers may lie from it. A ready register that
# lies within GUARD ps of that limit after the mean has its leaf buffer, then the feed's buffer, moved
# to the next faster threshold voltage, as often as that flavour exists. Returns the swaps.
proc clock_skew::late_offset {register} {
  set worst {}
  foreach scene {slow fast} {
    set mean [mean_clock_arrival clk $scene]
    set arrival [::clock_arrival::at_vertex [lindex [[get_pins $register/CLK] vertices] 0] rise]
    set late [expr {[sta::time_sta_ui [dict get $arrival clk $scene]] - $mean}]
    if {$worst eq {} || $late > $worst} {
      set worst $late
    }
  }
  return $worst
}

proc clock_skew::ready_port_skew {share guard} {
  set limit [expr {$share * [get_property [get_clocks clk] period]}]
  set ready [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match {u_control.in_ready*} [$inst getName]] && [$inst findITerm CLK] ne "NULL" ? $inst : [continue]}
  }]
  if {[llength $ready] != 1} {
    error "ready port skew: [llength $ready] ready registers found, one expected"
  }
  set register [[lindex $ready 0] getName]
  set leaf [[[[lindex $ready 0] findITerm CLK] getNet] getFirstOutput]
  if {$leaf eq "NULL"} {
    error "ready port skew: $register has no clock driver"
  }
  set feed [[[[$leaf getInst] findITerm A] getNet] getFirstOutput]
  if {$feed eq "NULL"} {
    error "ready port skew: [[$leaf getInst] getName] has no driver"
  }
  set swaps {}
  set late [late_offset $register]
  foreach buffer [list [$leaf getInst] [$feed getInst]] {
    set name [$buffer getName]
    while {$late > $limit - $guard} {
      set master [get_property [get_cells $name] ref_name]
      set target [string map {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} $master]
      if {$target eq $master} {
        break
      }
      replace_cell [get_cells $name] $target
      set late [late_offset $register]
      lappend swaps [list $name $target]
      puts [format "READY PORT SKEW: %s to %s, %s now %.1f ps after the mean against %.1f ps" $name $target $register $late $limit]
    }
  }
  puts [format "READY PORT SKEW: %s lies %.1f ps after the mean against %.1f ps, %d buffers moved" \
    $register $late $limit [llength $swaps]]
  return $swaps
}
