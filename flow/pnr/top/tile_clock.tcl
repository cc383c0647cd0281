# TILE CLOCK BRANCHES
# The tree builder drives the tiles' clock pins from the tiles' own branch of the tree: a root
# buffer and, below it, two buffers that split the eight pins by x. One of them drove tiles 1, 3, 5
# and 7 over some 320 um of M6 and M7. Routed and extracted, that put the clock at tile 1's pin
# 108 ps after tile 4's, with a 387 ps slew, where the tree stage's estimate read 32 ps (run r29),
# and flat timing found the registers of tiles 1 and 3 clocked 160 ps after those of tiles 0 and 4.
#
# The branch below the root is therefore built again, so that no net of it is long:
# - pins that lie within GROUP_SPAN of each other form a group (with the r30 floorplan: tiles 1
#   and 3, 0 and 4 and 2 and 6 across spine A, and tiles 5 and 7 each alone above the band);
# - each group gets a trunk buffer beside the root, a middle buffer halfway along the way to its
#   pins, and a driver buffer at each pin, all placed in rows (the channels between the tiles
#   have none, so a point over a tile moves to the nearest row);
# - every path from the root to a tile pin thus has three buffers, and each group but the latest
#   takes smaller trunk and middle buffers, or delay buffers ahead of its middle buffer, until its
#   pins lie within the balance tolerance of the latest group's on the estimate;
# - the tiles' registers then lie later than the top's, so buffers go in ahead of the top's
#   register tree until the two means meet (offset_registers).
# The estimate of short nets stays nearer their extracted delay than that of the long net did. The
# tree stage logs the branches, the balance and the offset.

namespace eval tile_clock {
  variable group_span 40.0
  variable balance_tolerance 4.0
  variable sizes {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L
    BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
  variable driver_size BUFx12f_ASAP7_75t_L
  variable delay_size BUFx4_ASAP7_75t_L
  # The parasitics that the balance reads: the placement's estimate in the tree stage, the global
  # route's in the repair stage that follows it.
  variable estimate {estimate_parasitics -placement}
}

proc tile_clock::um {value} {
  return [ord::dbu_to_microns $value]
}

proc tile_clock::dbu {value} {
  return [ord::microns_to_dbu $value]
}

proc tile_clock::pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    error "tile clock: no location for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [list [um $x] [um $y]]
}

# The nearest point that lies inside a row, in um.
proc tile_clock::row_point {x y} {
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set px [expr {min(max($x, [um [$box xMin]] + 1.0), [um [$box xMax]] - 2.0)}]
    set py [expr {min(max($y, [um [$box yMin]]), [um [$box yMax]])}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $px $py]
    }
  }
  if {$best eq {}} {
    error "tile clock: the block has no rows"
  }
  return [lrange $best 1 2]
}

proc tile_clock::add_buffer {name master_name input_net x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "tile clock: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  lassign [row_point $x $y] px py
  $inst setLocation [dbu [expr {$px - [um [$master getWidth]] / 2}]] [dbu $py]
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  return $inst
}

# Single-link groups of pins: a pin joins a group when it lies within the span of one of its pins.
proc tile_clock::groups {pins} {
  variable group_span
  set groups {}
  foreach pin $pins {
    lassign [pin_xy $pin] x y
    set joined {}
    set rest {}
    foreach group $groups {
      set near 0
      foreach other $group {
        lassign [pin_xy $other] ox oy
        if {abs($ox - $x) + abs($oy - $y) <= $group_span} {
          set near 1
        }
      }
      if {$near} {
        lappend joined {*}$group
      } else {
        lappend rest $group
      }
    }
    set groups [concat $rest [list [concat $joined [list $pin]]]]
  }
  return $groups
}

# The arrival of the rising clock at a pin at the slow corner, midway between early and late, in
# ps, as the tile balance reports it. Reading a property first brings the timing up to date.
proc tile_clock::arrival {pin_name} {
  set pin [get_pins $pin_name]
  get_property $pin arrival_max_rise
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrival clk slow]} {
    error "tile clock: no clock arrival at $pin_name"
  }
  return [sta::time_sta_ui [dict get $arrival clk slow]]
}

# The top's registers and each tile's (its pin plus the view's insertion delay), slow corner, in ps.
proc tile_clock::register_arrivals {} {
  set pin_name [lindex [lmap cell [get_cells u_tile_*] {get_full_name $cell}] 0]/clk
  arrival $pin_name
  set top [mean_clock_arrival clk slow]
  set delay [tile_insertion_delay slow]
  set tiles [lmap cell [get_cells u_tile_*] {expr {[arrival [get_full_name $cell]/clk] + $delay}}]
  return [list $top [expr {[tcl::mathop::+ {*}$tiles] / [llength $tiles]}]]
}

# The latest clock arrival at a group's tile pins, on a fresh estimate.
proc tile_clock::chain_arrival {chain} {
  variable estimate
  {*}$estimate
  return [tcl::mathfunc::max {*}[lmap tile [dict get $chain tiles] {arrival $tile/clk}]]
}

# A setting is the number of delay buffers ahead of the middle buffer and the size steps of the
# middle and trunk buffers.
proc tile_clock::apply_setting {chain index setting} {
  variable sizes
  variable delay_size
  lassign $setting delays middle_step trunk_step
  set trunk [dict get $chain trunk]
  set middle [dict get $chain middle]
  set chain_delays [dict get $chain delay_insts]
  while {[llength $chain_delays] < $delays} {
    lassign [pin_xy [$trunk findITerm Y]] x y
    set number 0
    while {[[ord::get_db_block] findInst tile_clock_delay_${index}_$number] ne "NULL"} {
      incr number
    }
    set name tile_clock_delay_${index}_$number
    set delay [add_buffer $name $delay_size [[$middle findITerm A] getNet] $x $y]
    [$middle findITerm A] disconnect
    [$middle findITerm A] connect [[$delay findITerm Y] getNet]
    lappend chain_delays $delay
  }
  while {[llength $chain_delays] > $delays} {
    set delay [lindex $chain_delays end]
    set input [[$delay findITerm A] getNet]
    set output [[$delay findITerm Y] getNet]
    [$middle findITerm A] disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output
    [$middle findITerm A] connect $input
    set chain_delays [lrange $chain_delays 0 end-1]
  }
  $middle swapMaster [[ord::get_db] findMaster [lindex $sizes $middle_step]]
  $trunk swapMaster [[ord::get_db] findMaster [lindex $sizes $trunk_step]]
  dict set chain delay_insts $chain_delays
  dict set chain step [list $middle_step $trunk_step]
  return $chain
}

proc tile_clock::build {} {
  variable sizes
  variable driver_size
  variable delay_size
  variable balance_tolerance
  set block [ord::get_db_block]

  # THE TILES' BRANCH
  set tile_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set iterm [$inst findITerm clk]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "tile clock: [$inst getName] has no clock net"
      }
      lappend tile_pins $iterm
    }
  }
  if {[llength $tile_pins] == 0} {
    error "tile clock: no tile clock pins"
  }
  set old_drivers {}
  foreach iterm $tile_pins {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      error "tile clock: [[$iterm getInst] getName]/clk has no driver"
    }
    if {[lsearch -exact $old_drivers [$driver getInst]] < 0} {
      lappend old_drivers [$driver getInst]
    }
  }
  set root_net [[[lindex $old_drivers 0] findITerm A] getNet]
  foreach driver $old_drivers {
    if {[[$driver findITerm A] getNet] ne $root_net} {
      error "tile clock: the buffers above the tile pins hang on different nets"
    }
    foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
        error "tile clock: [$driver getName] also drives [[$iterm getInst] getName]"
      }
    }
  }
  set root [[$root_net getFirstOutput] getInst]
  set root_loads [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  if {[llength $root_loads] != [llength $old_drivers]} {
    error "tile clock: the root [$root getName] drives [llength $root_loads] cells, not only the [llength $old_drivers] tile buffers"
  }
  lassign [pin_xy [$root findITerm Y]] root_x root_y

  # REMOVE THE OLD BUFFERS
  foreach iterm $tile_pins {
    $iterm disconnect
  }
  foreach driver $old_drivers {
    set net [[$driver findITerm Y] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }

  # NEW BRANCHES
  set chains {}
  set index 0
  foreach group [groups $tile_pins] {
    set xs [lmap pin $group {lindex [pin_xy $pin] 0}]
    set ys [lmap pin $group {lindex [pin_xy $pin] 1}]
    set gx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set gy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set trunk [add_buffer tile_clock_trunk_$index [lindex $sizes 0] $root_net $root_x $root_y]
    # Halfway along the way that runs first along the root's row region, then across.
    set mx [expr {($root_x + $gx) / 2}]
    set my [expr {abs($gx - $root_x) >= abs($gy - $root_y) ? $root_y : ($root_y + $gy) / 2}]
    set middle [add_buffer tile_clock_middle_$index [lindex $sizes 0] [[$trunk findITerm Y] getNet] $mx $my]
    set names {}
    foreach pin $group {
      set tile [[$pin getInst] getName]
      lassign [pin_xy $pin] px py
      set driver [add_buffer tile_clock_$tile $driver_size [[$middle findITerm Y] getNet] $px $py]
      $pin connect [[$driver findITerm Y] getNet]
      lappend names $tile
    }
    lappend chains [dict create trunk $trunk middle $middle tiles $names step {0 0} delay_insts {}]
    puts [format "TILE CLOCK BRANCH %d: %s, pins about (%.1f, %.1f), middle buffer at (%.1f, %.1f)" \
      $index [join $names {, }] $gx $gy {*}[row_point $mx $my]]
    incr index
  }

  balance $chains
}

# REGISTER TREE OFFSET
# The branch's three buffers and its longest wires bring the tile pins later than the tree builder
# planned, so the tiles' registers would be clocked after the top's. Buffers go in ahead of the root
# of the top's register tree, or come out again where the registers lie late, one at a time, while
# that brings the two means closer.
proc tile_clock::register_chain {} {
  set block [ord::get_db_block]
  set port [$block findBTerm clk]
  if {$port eq "NULL"} {
    error "tile clock: no clk port"
  }
  set port_net [$port getNet]
  set trunk [$block findInst tile_clock_trunk_0]
  if {$trunk eq "NULL"} {
    error "tile clock: no tile clock branch"
  }
  set tile_root [[[[$trunk findITerm A] getNet] getFirstOutput] getInst]
  set roots [lmap iterm [$port_net getITerms] {
    expr {[$iterm isInputSignal] && [$iterm getInst] ne $tile_root ? $iterm : [continue]}
  }]
  if {[llength $roots] != 1} {
    error "tile clock: expected one register tree root on the clk port's net, found [llength $roots]"
  }
  # The delay buffers from the port on.
  set chain {}
  set iterm [lindex $roots 0]
  while {[string match clk_register_delay_* [[$iterm getInst] getName]]} {
    lappend chain [$iterm getInst]
    set loads [lmap load [[[[$iterm getInst] findITerm Y] getNet] getITerms] {
      expr {[$load isInputSignal] ? $load : [continue]}
    }]
    if {[llength $loads] != 1} {
      error "tile clock: [[$iterm getInst] getName] drives [llength $loads] inputs"
    }
    set iterm [lindex $loads 0]
  }
  return [list $port_net $chain [lindex $roots 0]]
}

proc tile_clock::add_register_delay {} {
  variable delay_size
  lassign [register_chain] port_net chain head
  set index 0
  while {[[ord::get_db_block] findInst clk_register_delay_$index] ne "NULL"} {
    incr index
  }
  lassign [pin_xy $head] x y
  set buffer [add_buffer clk_register_delay_$index $delay_size $port_net $x $y]
  $head disconnect
  $head connect [[$buffer findITerm Y] getNet]
}

proc tile_clock::remove_register_delay {} {
  lassign [register_chain] port_net chain head
  if {![llength $chain]} {
    return 0
  }
  set head [lindex $chain 0]
  set net [[$head findITerm Y] getNet]
  set load [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  $load disconnect
  odb::dbInst_destroy $head
  odb::dbNet_destroy $net
  $load connect $port_net
  return 1
}

proc tile_clock::offset_registers {} {
  variable estimate
  {*}$estimate
  lassign [register_arrivals] top tiles
  puts [format "REGISTER TREE OFFSET: %d buffers ahead of the register tree, top registers %.1f ps, tile registers %.1f ps" \
    [llength [lindex [register_chain] 1]] $top $tiles]
  # A buffer moves the top's mean by about 25 ps at SS; after each step the step's own effect
  # counts. The loop stops within half a step, so it never takes a step back.
  set effect 25.0
  for {set round 0} {$round < 12 && abs($tiles - $top) > $effect / 2} {incr round} {
    if {$tiles > $top} {
      add_register_delay
    } elseif {![remove_register_delay]} {
      break
    }
    {*}$estimate
    lassign [register_arrivals] new_top new_tiles
    set effect [expr {max(2.0, abs($new_top - $top))}]
    set top $new_top
    set tiles $new_tiles
  }
  puts [format "REGISTER TREE OFFSET: %d buffers ahead of the register tree, top registers %.1f ps, tile registers %.1f ps" \
    [llength [lindex [register_chain] 1]] $top $tiles]
}

# On the global route no cell is added or removed, since a new net has no route there: the register
# tree's delay buffers all take the one size that brings the two means nearest.
proc tile_clock::resize_register_delays {} {
  variable sizes
  variable estimate
  set chain [lindex [register_chain] 1]
  if {![llength $chain]} {
    puts "REGISTER TREE OFFSET: no delay buffers ahead of the register tree to resize"
    return
  }
  set best {}
  foreach size $sizes {
    foreach inst $chain {
      $inst swapMaster [[ord::get_db] findMaster $size]
    }
    {*}$estimate
    lassign [register_arrivals] top tiles
    if {$best eq {} || abs($tiles - $top) < [lindex $best 0]} {
      set best [list [expr {abs($tiles - $top)}] $size $top $tiles]
    }
  }
  lassign $best gap size top tiles
  foreach inst $chain {
    $inst swapMaster [[ord::get_db] findMaster $size]
  }
  puts [format "REGISTER TREE OFFSET: %d buffers ahead of the register tree at %s, top registers %.1f ps, tile registers %.1f ps" \
    [llength $chain] $size $top $tiles]
}

# REBALANCE
# Reads the branch back from the database by its names and balances it again on the parasitics that
# the estimate variable names, by size only: each group keeps its delay buffers, and the register
# tree its own. The global route stage after the tree ran it in run r32, whose extracted branch
# came out worse than without it (route_global.tcl), so no stage calls it now.
proc tile_clock::rebalance {} {
  variable sizes
  variable estimate
  set block [ord::get_db_block]
  set chains {}
  for {set i 0} {[$block findInst tile_clock_trunk_$i] ne "NULL"} {incr i} {
    set trunk [$block findInst tile_clock_trunk_$i]
    set middle [$block findInst tile_clock_middle_$i]
    if {$middle eq "NULL"} {
      error "tile clock: group $i has no middle buffer"
    }
    set delays {}
    set driver [[[$middle findITerm A] getNet] getFirstOutput]
    while {[string match tile_clock_delay_* [[$driver getInst] getName]]} {
      set delays [linsert $delays 0 [$driver getInst]]
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {[$driver getInst] ne $trunk} {
      error "tile clock: the middle buffer of group $i does not hang on its trunk"
    }
    set tiles {}
    foreach iterm [[[$middle findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set name [[$iterm getInst] getName]
        if {![regexp {^tile_clock_(u_tile_\d+)$} $name -> tile]} {
          error "tile clock: the middle buffer of group $i drives $name"
        }
        lappend tiles $tile
      }
    }
    set steps [lmap inst [list $middle $trunk] {lsearch -exact $sizes [[$inst getMaster] getName]}]
    lappend chains [dict create trunk $trunk middle $middle tiles $tiles step $steps delay_insts $delays]
  }
  if {![llength $chains]} {
    error "tile clock: no tile clock branch to balance"
  }
  balance $chains 1
  resize_register_delays
  {*}$estimate
}

# BALANCE
proc tile_clock::balance {chains {resize_only 0}} {
  variable sizes
  variable balance_tolerance
  variable estimate
  # The group whose pins come latest with every buffer at its largest size sets the target. Each
  # other group then takes the setting nearest the target from an ordered list: no delay buffer,
  # then one to three of them ahead of the middle buffer, and for each count the middle and trunk
  # buffers going down in size by turns. Later settings clock the pins later, so a binary search on
  # the list finds the first that reaches the target within the tolerance, and it or the one
  # before it is kept, whichever lies nearer.
  for {set i 0} {$i < [llength $chains]} {incr i} {
    set delays [expr {$resize_only ? [llength [dict get [lindex $chains $i] delay_insts]] : 0}]
    lset chains $i [apply_setting [lindex $chains $i] $i [list $delays 0 0]]
  }
  set arrivals [lmap chain $chains {chain_arrival $chain}]
  set target [tcl::mathfunc::max {*}$arrivals]
  puts [format "TILE CLOCK TARGET: %.1f ps, groups at their largest sizes %s" $target \
    [join [lmap value $arrivals {format %.1f $value}] {, }]]
  set last [expr {[llength $sizes] - 1}]
  set settings {}
  for {set delays 0} {$delays <= 3} {incr delays} {
    for {set k 0} {$k <= 2 * $last} {incr k} {
      lappend settings [list $delays [expr {($k + 1) / 2}] [expr {$k / 2}]]
    }
  }
  for {set i 0} {$i < [llength $chains]} {incr i} {
    if {$target - [lindex $arrivals $i] <= $balance_tolerance} {
      continue
    }
    set chain [lindex $chains $i]
    if {$resize_only} {
      set delays [llength [dict get $chain delay_insts]]
      set settings {}
      for {set k 0} {$k <= 2 * $last} {incr k} {
        lappend settings [list $delays [expr {($k + 1) / 2}] [expr {$k / 2}]]
      }
    }
    set low 0
    set high [expr {[llength $settings] - 1}]
    set found {}
    while {$low <= $high} {
      set middle_index [expr {($low + $high) / 2}]
      set chain [apply_setting $chain $i [lindex $settings $middle_index]]
      set arrival [chain_arrival $chain]
      puts [format "TILE CLOCK SEARCH: group %d, setting %s, %.1f ps" $i [lindex $settings $middle_index] $arrival]
      if {$arrival >= $target - $balance_tolerance} {
        set found [list $middle_index $arrival]
        set high [expr {$middle_index - 1}]
      } else {
        set low [expr {$middle_index + 1}]
      }
    }
    if {$found eq {} && $resize_only} {
      # Without new delay buffers the slowest setting is the nearest.
      set index [expr {[llength $settings] - 1}]
      set chain [apply_setting $chain $i [lindex $settings $index]]
      set found [list $index [chain_arrival $chain]]
      puts [format "TILE CLOCK SEARCH: group %d stays %.1f ps short of the target at its smallest sizes" $i \
        [expr {$target - [lindex $found 1]}]]
    }
    if {$found eq {}} {
      error "tile clock: group $i cannot be slowed to the target of $target ps"
    }
    lassign $found index arrival
    set chain [apply_setting $chain $i [lindex $settings $index]]
    if {$index > 0 && $arrival - $target > $balance_tolerance} {
      set chain [apply_setting $chain $i [lindex $settings [expr {$index - 1}]]]
      set before [chain_arrival $chain]
      if {abs($before - $target) >= abs($arrival - $target)} {
        set chain [apply_setting $chain $i [lindex $settings $index]]
      }
    }
    lset chains $i $chain
  }
  {*}$estimate
  foreach chain $chains {
    set line [format "TILE CLOCK BALANCE: trunk %s, %d delay buffers, middle %s," \
      [[[dict get $chain trunk] getMaster] getName] [llength [dict get $chain delay_insts]] \
      [[[dict get $chain middle] getMaster] getName]]
    foreach tile [dict get $chain tiles] {
      append line [format " %s pin %.1f ps" $tile [arrival $tile/clk]]
    }
    puts $line
  }
  return $chains
}
